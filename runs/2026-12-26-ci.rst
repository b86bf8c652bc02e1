CI: a race between chains mended, and the 1.15 GHz grade's checks added
=====================================================================

The CI run of commit 994f184 (the last commit of releases 1.3 and 2.1)
failed with exit 1 after 1,568 s. Its test chain and its 1.15 GHz chain
passed; the 1.05 GHz chain stopped after 0 s, and the layout chain, which
waits for that chain's layouts, stopped with it. The end of the 1.05 GHz
chain's log:

::

   == 02:15:29 make NUM_CORES=4 SYNTH_THREADS=4 ... synth
   mv: cannot stat 'build/flow/grade-source.sum.new': No such file or directory
   make: *** [flow/grade.mk:25: build/flow/grade-source.sum] Error 1

Cause
-----

Every make that reads the patched sources first writes the checksum of
their inputs to a temporary file beside the stage's checksum file, and then
keeps or removes it. The test chain (its bench reads the patched sources)
and the 1.05 GHz chain (its synthesis reads them) start at the same moment,
and both wrote the same temporary file name. When one make removed the file
as unchanged, the other found it gone. The CI trial of commit 959e50a had
passed by the order in which the two happened to run.

Reproduced with two ``make grade-source`` calls at once on an up-to-date
build, 20 times: 11 of the 40 calls failed with the same message. Each make
now writes a temporary file of its own (commit 3647f1f for the flow's stage
checksums, commit 20fcec2 for the synthesis checksum); the same 40 calls
then passed, 0 failed.

1.15 GHz grade's checks in CI
-----------------------------

CI ran none of the 1.15 GHz grade's own checks or sign-off's layout checks
on it. Its chain now goes on after the routed proof with ``make GRADE=fast
grade-checks`` (clock, timing, utilization, SLVT share, static drop,
floorplan and scan items, scan shift, reset check, each judged against
signoff/pending) and ``make GRADE=fast signoff-layout`` (sign-off's
placement, macros, grid and routing checks), at 3 and 2 threads (commit
f7a4cd9). The bad cases of these checks run on the 1.05 GHz grade.

Runs
----

All three runs are ``.ci/run`` on a clean clone of main with an empty HOME and
the system PATH (/usr/local/sbin, /usr/local/bin, /usr/sbin, /usr/bin,
/sbin, /bin), memory in use sampled every 20 s.

====  ========  ==========  ===========================================  ===========
run   commit    time        chains (passed after)                        memory peak
====  ========  ==========  ===========================================  ===========
M     20fcec2   27.2 min    base 736 s, fast 1,405 s, test 1,617 s,      17.8 GB
                            layout 1,628 s
N     f7a4cd9   40.2 min    base 745 s, test 1,639 s, layout 1,647 s,    19.1 GB
                            fast 2,405 s
O     bebf979   43.5 min    base 744 s, test 1,728 s, layout 1,743 s,    19.0 GB
                            fast 2,608 s
====  ========  ==========  ===========================================  ===========

All three ended with exit 0. In each, the routed DEFs are those of runs I and J
(SHA-256 beginning bce68199 at 1.05 GHz and d63dcd12 at 1.15 GHz). In runs
N and O the 1.15 GHz grade's own checks read the figures of run J: insertion
373.5 ps and skew 48.1 ps at SS, by the flow's own timing setup +12.7 ps
at SS and hold +15.2 ps at FF, SLVT 3.81 % of cells, 28 of 28 floorplan and scan
items, SCAN PASS, XCHECK PASS; sign-off's placement (4 items), grid (7),
macros (19) and routing (6) checks passed on its routed layout.

Run O adds the scan trace's balance bound cases to the test command
(commit 3aa1791; 35 tests where there were 31) and a README correction.

The 1.15 GHz chain is now the longest: its detailed routing and post-route
ECO take 21 minutes at 3 threads, and sign-off's layout checks 15 more.

Not run here: the CI service's own run of these commits (it runs at the
next stop).
