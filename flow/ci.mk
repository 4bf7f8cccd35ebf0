.PHONY: ci model test-model test-apb-reset

# continuous integration: function checks beside the flow through placement
ci:
	bash flow/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests/test_checker_model.py

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model murphi

# the apb side's load enables change only at apb_clk edges when rst_n falls between them, rtl in Icarus
test-apb-reset:
	@mkdir -p build/unit; \
	iverilog -g2012 -o build/unit/apb_registers_reset.vvp -s apb_registers_reset_tb tests/apb_registers_reset_tb.sv \
	  rtl/apb_registers.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv > build/unit/apb_registers_reset_build.log 2>&1 \
	  || { grep -iE "error|syntax" build/unit/apb_registers_reset_build.log; \
	       echo "apb_registers_reset: FAIL, Icarus cannot build the bench"; exit 1; }; \
	timeout 300 vvp -n build/unit/apb_registers_reset.vvp > build/unit/apb_registers_reset.log 2>&1; status=$$?; \
	grep "^apb_registers_reset:" build/unit/apb_registers_reset.log; \
	if [ $$status -ne 0 ] || ! grep -q "^apb_registers_reset: PASS" build/unit/apb_registers_reset.log; then \
	  echo "apb_registers_reset: FAIL (exit $$status), see build/unit/apb_registers_reset.log"; exit 1; fi
