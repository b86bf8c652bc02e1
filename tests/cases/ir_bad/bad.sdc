# The clock that the power analysis counts activity against
create_clock -name gpu_clk -period 952
