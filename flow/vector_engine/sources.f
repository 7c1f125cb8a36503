rtl/ve_pkg.sv
rtl/vector_engine.sv
-y rtl
+libext+.sv
