# The BIST engines run on clk at the functional period, with the TAP on tck, and scan is off as in func.
source constraints/chitwan_dfu/func.sdc
