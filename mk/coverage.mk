.PHONY: reg-abort reg-abort-bad

# the four-state reset simulation names the simulator, so its rules stand in tools/
include tools/reset_sim.mk

# register port resets that meet an access, a bench of sign-off's coverage at the top
REG_ABORT := $(BUILD)/unit/dsc_reg_abort
REG_ABORT_BENCH := tests/unit/dsc_reg_abort_tb.sv
REG_ABORT_RTL := rtl/dsc_reg_port.sv rtl/dsc_reg_block.sv rtl/dsc_reset_control.sv rtl/dsc_reset_sync.sv \
  rtl/dsc_sync.sv rtl/dsc_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv

reg-abort: $(REG_ABORT_BENCH) $(REG_ABORT_RTL)
	@mkdir -p $(REG_ABORT)
	$(SIMULATOR_BUILD) --top-module dsc_reg_abort_tb -Mdir $(REG_ABORT)/obj $^ > $(REG_ABORT)/build.log 2>&1 \
	  || { tail -20 $(REG_ABORT)/build.log; exit 1; }
	$(REG_ABORT)/obj/Vdsc_reg_abort_tb +seed=1 > $(REG_ABORT)/run.log 2>&1; status=$$?; \
	grep -v '^- ' $(REG_ABORT)/run.log; \
	[ $$status -eq 0 ] && grep -v '^- ' $(REG_ABORT)/run.log | tail -1 | grep -qx 'BENCH PASS'

# the bench on a register block that forgets an interrupted access; it must fail with the case's message
reg-abort-bad: $(REG_ABORT_BENCH) $(REG_ABORT_RTL) tests/cases/drop_line.py tests/cases/reg_abort_lost_abort.txt
	$(PYTHON_EXE) tests/cases/drop_line.py tests/cases/reg_abort_lost_abort.txt $(REG_ABORT)/lost_abort
	$(SIMULATOR_BUILD) --top-module dsc_reg_abort_tb -Mdir $(REG_ABORT)/lost_abort/obj $(REG_ABORT_BENCH) \
	  $(subst rtl/dsc_reg_block.sv,$(REG_ABORT)/lost_abort/dsc_reg_block.sv,$(REG_ABORT_RTL)) \
	  > $(REG_ABORT)/lost_abort/build.log 2>&1 || { tail -20 $(REG_ABORT)/lost_abort/build.log; exit 1; }
	@$(REG_ABORT)/lost_abort/obj/Vdsc_reg_abort_tb +seed=1 > $(REG_ABORT)/lost_abort/run.log 2>&1; status=$$?; \
	grep -v '^- ' $(REG_ABORT)/lost_abort/run.log; \
	if [ $$status -ne 0 ] && grep -q "$$(cat $(REG_ABORT)/lost_abort/expect.txt)" $(REG_ABORT)/lost_abort/run.log \
	  && ! grep -q 'BENCH PASS' $(REG_ABORT)/lost_abort/run.log; then \
	  echo "reg-abort-bad: the mutant fails as expected"; \
	else \
	  echo "reg-abort-bad: FAIL, the mutant was not caught (exit $$status)"; exit 1; \
	fi
