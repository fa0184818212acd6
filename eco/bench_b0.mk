# REVISION B0 TESTBENCH
# The B0 bench is tb/ with the bench patches applied in this order to a copy. The B0 RTL is rtl/ with the RTL
# patches applied to a copy. Those are the other patches in eco/, unless B0_RTL_PATCHES names them.
.PHONY: b0-bench-runs b0-bench-all b0-bench-on-a0

BENCH_B0_DIR     := $(BUILD)/b0
B0_BENCH_PATCHES := eco/b0_slice_arbitration_bench.patch eco/b0_release_guard_bench.patch
B0_RTL_PATCHES   ?= $(filter-out $(B0_BENCH_PATCHES),$(sort $(wildcard eco/*.patch)))
B0_RUNS          := write_age release_guard
B0_PERIOD_NS     := 0.7407

# Usage: $(call apply_bench_patches,FOLDER,PATCHES). A hunk that needs fuzz is rejected, and a reject or an
# offset stops make, so that each patch describes its sources exactly.
apply_bench_patches = for patch in $(abspath $(2)); do \
  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(1) -i $$patch > $(1)/bench_patch.log 2>&1 \
  && ! grep -qiE 'offset|fuzz' $(1)/bench_patch.log && echo "applied $$patch" \
  || { cat $(1)/bench_patch.log; echo "$$patch does not apply exactly"; exit 1; }; done

# SOURCES
$(BENCH_B0_DIR)/tb/applied: tb/bench.f $(wildcard tb/*.sv) $(B0_BENCH_PATCHES)
	rm -rf $(BENCH_B0_DIR)/tb
	mkdir -p $(BENCH_B0_DIR)
	cp -r tb $(BENCH_B0_DIR)/tb
	$(call apply_bench_patches,$(BENCH_B0_DIR),$(B0_BENCH_PATCHES))
	touch $@

$(BENCH_B0_DIR)/bench_rtl/rtl/applied: $(wildcard rtl/*.sv rtl/models/*.sv) $(B0_RTL_PATCHES)
	@test -n "$(strip $(B0_RTL_PATCHES))" || { echo "no RTL patch of revision B0 in eco/"; exit 1; }
	rm -rf $(BENCH_B0_DIR)/bench_rtl
	mkdir -p $(BENCH_B0_DIR)/bench_rtl
	cp -r rtl $(BENCH_B0_DIR)/bench_rtl/rtl
	$(call apply_bench_patches,$(BENCH_B0_DIR)/bench_rtl,$(B0_RTL_PATCHES))
	touch $@

# The packages go first, since other files import them.
# Usage: $(call source_list,RTL_FOLDER,LIST).
source_list = { ls $(1)/pktbuf_config_pkg.sv $(1)/pktbuf_ecc_pkg.sv; \
  ls $(1)/*.sv | grep -v -e /pktbuf_config_pkg.sv -e /pktbuf_ecc_pkg.sv; ls $(1)/models/*.sv; \
  sed 's|^tb/|$(BENCH_B0_DIR)/tb/|' tb/bench.f; } > $(2)

$(BENCH_B0_DIR)/bench_b0.f: $(BENCH_B0_DIR)/bench_rtl/rtl/applied $(BENCH_B0_DIR)/tb/applied
	$(call source_list,$(BENCH_B0_DIR)/bench_rtl/rtl,$@)

$(BENCH_B0_DIR)/bench_a0.f: $(wildcard rtl/*.sv rtl/models/*.sv) $(BENCH_B0_DIR)/tb/applied
	$(call source_list,rtl,$@)

# RUNS
# Usage: $(call bench_runs,LIST,LOG_FOLDER,RUNS). RUNS holds one run's plusargs a line, words joined by commas.
# Each run prints its verdict and its first errors, and the recipe fails if a run failed.
bench_runs = ( mkdir -p $(2); status=0; \
  for run in $(3); do args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr '=' '-'); \
  $(SIM_BENCH_RUN) -f $(1) --top pktbuf_tb $$args +period_ns=$(B0_PERIOD_NS) > $(2)/$$name.log 2>&1; \
  if [ $$? -eq 0 ] && tail -3 $(2)/$$name.log | grep -q "^BENCH PASS"; then echo "PASS $$name"; \
  else echo "FAIL $$name"; grep -h -m 3 "^ERROR" $(2)/$$name.log; grep -h "^BENCH FAIL" $(2)/$$name.log; status=1; fi; \
  done; exit $$status )

A0_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/pktbuf.json"))["bench"]["plusargs"]))')

# The new runs on the B0 RTL.
b0-bench-runs: $(BENCH_B0_DIR)/bench_b0.f
	@$(call bench_runs,$<,$(BENCH_B0_DIR)/runs/b0,$(addprefix +test=,$(B0_RUNS)))

# Every run of the B0 bench on the B0 RTL, the A0 bench's runs first.
b0-bench-all: $(BENCH_B0_DIR)/bench_b0.f
	@$(call bench_runs,$<,$(BENCH_B0_DIR)/runs/all,$(A0_RUNS) $(addprefix +test=,$(B0_RUNS)))

# The new runs on the A0 RTL must fail, which shows that their checks can fail.
b0-bench-on-a0: $(BENCH_B0_DIR)/bench_a0.f
	@if $(call bench_runs,$<,$(BENCH_B0_DIR)/runs/a0,$(addprefix +test=,$(B0_RUNS))); then \
	  echo "a run of revision B0 passed on the A0 RTL"; exit 1; fi
	@for run in $(B0_RUNS); do grep -q "^BENCH FAIL" $(BENCH_B0_DIR)/runs/a0/test-$$run.log \
	  || { echo "test-$$run: no BENCH FAIL on the A0 RTL"; exit 1; }; done
	@echo "every run of revision B0 fails on the A0 RTL, as it should"
