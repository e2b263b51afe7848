.PHONY: bench-admission bench-whole-volume

# testbench runs kept out of the sign-off list, which holds twelve runs at most; neither runs in CI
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
