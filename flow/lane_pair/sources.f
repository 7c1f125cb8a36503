rtl/ve_pkg.sv
rtl/lane_pair.sv
-y rtl
+libext+.sv
