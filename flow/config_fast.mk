# Phuket-GWD layout settings of the 1.15 GHz speed grade, over the 1.05 GHz grade's (flow/config.mk)
#
# Trial: the 1.05 GHz grade's floorplan and settings at 0.869 ns (constraints/gwd_fast_func.sdc).

include $(GWD_FLOW)/config.mk
