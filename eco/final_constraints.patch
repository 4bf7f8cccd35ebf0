diff -ru a/constraints/fingerprint_checker_func.sdc b/constraints/fingerprint_checker_func.sdc
--- a/constraints/fingerprint_checker_func.sdc	2026-12-22 00:02:43.982123074 +0000
+++ b/constraints/fingerprint_checker_func.sdc	2026-12-22 00:02:44.095731235 +0000
@@ -17,12 +17,6 @@
 # functional inputs
 set_case_analysis 0 [get_ports scan_enable]
 
-# The base revision closes the register-write port inside each partition,
-# which ties core_regwrite_ready low, so those ports carry a constant and the
-# partition views have no arc to them. The final revision drives them from a
-# register and drops this line.
-set_case_analysis 0 [get_pins u_partition*/core_regwrite_ready]
-
 # port drivers and loads
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 set_load 4 [all_outputs]
diff -ru a/constraints/fingerprint_checker_shift.sdc b/constraints/fingerprint_checker_shift.sdc
--- a/constraints/fingerprint_checker_shift.sdc	2026-12-22 00:02:43.982178488 +0000
+++ b/constraints/fingerprint_checker_shift.sdc	2026-12-22 00:02:44.095878020 +0000
@@ -16,12 +16,6 @@
 # shift mode holds every scan mux and clock gate test enable on scan
 set_case_analysis 1 [get_ports scan_enable]
 
-# The base revision closes the register-write port inside each partition,
-# which ties core_regwrite_ready low, so those ports carry a constant and the
-# partition views have no arc to them. The final revision drives them from a
-# register and drops this line.
-set_case_analysis 0 [get_pins u_partition*/core_regwrite_ready]
-
 # port drivers and loads
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 set_load 4 [all_outputs]
