First bench run
===============

The sign-off bench check (``make test-bench``, commit 54300d5) built the
testbench with the whole RTL in Verilator and ran its eleven runs. Every run
failed the same way near cycle 271:

::

   FAIL  bench        0 of 11 items passed, 62 s
     fail run/test=workload: BENCH FAIL run workload seed 1 cycle 271: core 0:
       restart beat 225 cycles after the restart answer

The core models answer the GWD's restart beat with a return beat whose
answer bit (108) is set. The GWD repeats the restart beat 256 cycles later,
so it never saw the answer, and no batch is ever dispatched. A hierarchical
trace in a scratch copy of the bench showed the answer bit as 1 on the port
``ret0_data`` and as 0 on the return unit's input in the same cycle, while
the valid bit arrived. A separate harness that drives the same port from an
initial block sees the answer taken and the link come up two cycles later.
The cause lies between the bench's way of driving the wide return ports and
the simulator's scheduling, and is still open. No throughput or latency
figure exists yet, so the goals on ``bench_tiler_prims_per_cycle`` and
``bench_max_return_to_tiler_cycles`` are unmeasured.
