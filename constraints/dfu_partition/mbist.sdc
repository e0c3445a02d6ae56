# The BIST engines run on clk at the functional period, and scan is off as in func.
source constraints/dfu_partition/func.sdc
