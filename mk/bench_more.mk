.PHONY: bench-admission bench-whole-volume bench-writer-lag bench-writer-lag-bad

# testbench runs kept out of the sign-off list, which holds twelve runs at most; none runs in CI
BENCH_LOGS := $(BUILD)/bench/logs

# a volume two after another admitted while the other is still in flight (fails on the current design)
bench-admission: $(BUILD)/bench/obj/Vdsc_tb
	mkdir -p $(BENCH_LOGS)
	timeout 600 $< +test=admission +seed=1 +period_ns=0.714 > $(BENCH_LOGS)/admission.log 2>&1; \
	grep -E '^(MISMATCH|volume [0-9]+ (completed|admitted))' $(BENCH_LOGS)/admission.log | head -n 5; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/admission.log | tail -n 1); \
	echo "admission: $${last:-no verdict}"; \
	[ "$$last" = "BENCH PASS" ]

# one whole 256-cube against the reference model; the plan gives 256 rows of 5,504 cycles
WHOLE_VOLUME_PLANNED := 1409024
bench-whole-volume: $(BUILD)/bench/obj/Vdsc_tb tests/check_model.py model/dsc_model.py
	mkdir -p $(BENCH_LOGS)
	start=$$SECONDS; \
	timeout 1800 $< +test=whole_volume +seed=1 +period_ns=0.714 > $(BENCH_LOGS)/whole_volume.log 2>&1; \
	status=$$?; echo "whole_volume: exit $$status after $$((SECONDS - start)) s"; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/whole_volume.log | tail -n 1); \
	echo "whole_volume: $${last:-no verdict}"; \
	[ "$$last" = "BENCH PASS" ]
	python3 tests/check_model.py $(BENCH_LOGS)/whole_volume.log
	@awk -v planned=$(WHOLE_VOLUME_PLANNED) ' \
	  $$1 == "FIGURE" && $$2 == "volume_cycles" { cycles = $$3 } \
	  $$1 == "FIGURE" && $$2 ~ /^volume_/ { print "whole_volume: " $$2 " " $$3 } \
	  END { if (cycles == "") { print "whole_volume: no volume_cycles figure"; exit 1 } \
	        printf "whole_volume: %d cycles against %d planned (%+.1f%%)\n", cycles, planned, \
	          100 * (cycles - planned) / planned }' $(BENCH_LOGS)/whole_volume.log

# lane 1 ahead of lane 0 while the row counts pass 256, with the background writer held by reserved slots
bench-writer-lag: $(BUILD)/bench/obj/Vdsc_tb tests/check_model.py model/dsc_model.py
	mkdir -p $(BENCH_LOGS)
	start=$$SECONDS; \
	timeout 600 $< +test=writer_lag +seed=1 +period_ns=0.714 > $(BENCH_LOGS)/writer_lag.log 2>&1; \
	status=$$?; echo "writer_lag: exit $$status after $$((SECONDS - start)) s"; \
	grep -E '^(MISMATCH|FIGURE writer_lag_rows)' $(BENCH_LOGS)/writer_lag.log | head -n 5; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/writer_lag.log | tail -n 1); \
	echo "writer_lag: $${last:-no verdict}"; \
	[ "$$last" = "BENCH PASS" ]
	python3 tests/check_model.py $(BENCH_LOGS)/writer_lag.log

# the same run on a merge head that never reserves a slot; it must fail with the case's message
WRITER_LAG_BAD := $(BUILD)/bench/no_reserve
bench-writer-lag-bad: $(RTL) $(SIM_MODELS) tb/dsc_tb_pkg.sv tb/dsc_tb.sv tests/cases/drop_line.py \
  tests/cases/writer_lag_no_reserve.txt
	$(PYTHON_EXE) tests/cases/drop_line.py tests/cases/writer_lag_no_reserve.txt $(WRITER_LAG_BAD)
	$(SIMULATOR_BUILD) --top-module dsc_tb -Mdir $(WRITER_LAG_BAD)/obj \
	  $(subst rtl/dsc_merge_head.sv,$(WRITER_LAG_BAD)/dsc_merge_head.sv,$(RTL)) $(SIM_MODELS) tb/dsc_tb_pkg.sv tb/dsc_tb.sv \
	  > $(WRITER_LAG_BAD)/build.log 2>&1 || { tail -20 $(WRITER_LAG_BAD)/build.log; exit 1; }
	@timeout 600 $(WRITER_LAG_BAD)/obj/Vdsc_tb +test=writer_lag +seed=1 +period_ns=0.714 > $(WRITER_LAG_BAD)/run.log 2>&1; \
	echo "exit $$?"; grep -E '^MISMATCH' $(WRITER_LAG_BAD)/run.log | head -n 3; \
	if grep -q "$$(cat $(WRITER_LAG_BAD)/expect.txt)" $(WRITER_LAG_BAD)/run.log \
	  && ! grep -q 'BENCH PASS' $(WRITER_LAG_BAD)/run.log; then \
	  echo "bench-writer-lag-bad: the run fails as expected"; \
	else \
	  echo "bench-writer-lag-bad: FAIL, the run passed without reserved slots"; exit 1; \
	fi
