METAL_DESIGN = eco/metal/design.json
METAL_PATCH = eco/metal/rtl.patch
METAL_RTL_DIR = $(BUILD)/metal/rtl
METAL_TB_DIR = $(BUILD)/metal-tb

.PHONY: metal-rtl metal-bench metal-cases
metal-rtl: $(METAL_RTL_DIR)/patched

# The patch must apply as it stands, without offset or fuzz, because an offset means that a
# frozen file has changed under it. A failed patch leaves no copy behind.
$(METAL_RTL_DIR)/patched: $(METAL_PATCH) rtl/tre_apb.sv rtl/tre_registers.sv
	rm -rf $(METAL_RTL_DIR)
	mkdir -p $(METAL_RTL_DIR)/work/rtl
	cp rtl/tre_apb.sv rtl/tre_registers.sv $(METAL_RTL_DIR)/work/rtl/
	patch -d $(METAL_RTL_DIR)/work -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(METAL_PATCH)) > $(METAL_RTL_DIR)/patch.log 2>&1 \
	  || { cat $(METAL_RTL_DIR)/patch.log; rm -rf $(METAL_RTL_DIR); exit 1; }
	! grep -i "offset\|fuzz" $(METAL_RTL_DIR)/patch.log || { rm -rf $(METAL_RTL_DIR); exit 1; }
	mv $(METAL_RTL_DIR)/work/rtl/tre_apb.sv $(METAL_RTL_DIR)/work/rtl/tre_registers.sv $(METAL_RTL_DIR)/
	rm -rf $(METAL_RTL_DIR)/work
	touch $@

$(METAL_RTL_DIR)/tre_apb.sv $(METAL_RTL_DIR)/tre_registers.sv: $(METAL_RTL_DIR)/patched

# File list of a design file for the simulator on RTL, as bench-four-state writes it. The
# metal design file names the copies under build/, which moves with BUILD.
metal_file_list = python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
  cells = os.path.expandvars("$$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"); \
  files = [name.replace("build/metal/rtl/", sys.argv[2] + "/") for name in d["files"]]; \
  print("\n".join(["-v " + cells] + files + ["sim/fakeram7_256x256.sv", "sim/fakeregfile_64x64.sv"] + d["bench"]["files"]))' \
  $(1) $(METAL_RTL_DIR) > $(2)

# runs of the metal design file, and the revision's own cases, which its apb run also runs
# in sequence (+revision_cases), since a design file takes at most 12 runs
METAL_RUNS = $(shell python3 -c 'import json; \
  print(" ".join(p.replace(" ", ",") for p in json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"]))')
METAL_CASES = $(foreach name,id cap_zero cap_readback cap_changes cap_limit,+test=$(name),+revision=metal)

# every run of the metal design file on the patched copy
metal-bench: $(METAL_RTL_DIR)/patched
	mkdir -p $(METAL_TB_DIR)/metal
	$(call metal_file_list,$(METAL_DESIGN),$(METAL_TB_DIR)/metal/sim.f)
	status=0; \
	for run in $(METAL_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(call RTL_SIMULATION,$(METAL_TB_DIR)/metal/sim.f,funchal_tre_tb,$$(echo $$run | tr , ' ')) \
	    > $(METAL_TB_DIR)/metal/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx "BENCH PASS" $(METAL_TB_DIR)/metal/$$run.log && ! grep -q "^BENCH FAIL" $(METAL_TB_DIR)/metal/$$run.log; then \
	    printf "pass: %s (%.1f s)\n" $$run $$seconds; \
	  else \
	    printf "fail: %s (%.1f s)\n" $$run $$seconds; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The netlist that the cases meet at gate level, only read. On the eco netlist they must fail,
# and on the metal revision's own netlist they must pass (METAL_CASES_GATE=pass).
METAL_CASES_NETLIST ?= $(ECO_NETLIST)
METAL_CASES_GATE ?= fail

# the message of each case's own check when it meets the frozen function
METAL_ID_FAILURE = ^BENCH FAIL .*(read of 0x00[0-3] gave|ID after APB reset)
METAL_CAP_FAILURE = ^(BENCH FAIL .*(status 0x04|with reason 4)|  seen .*status 0x04)

# $(1) log, $(2) case, $(3) exit status of the simulator. The simulator may print a summary of
# its warnings after the bench's last line.
metal_passed = [ $(3) -eq 0 ] && grep -qx "BENCH PASS" $(1) && ! grep -q "^BENCH FAIL" $(1) && grep -qx "CASE $(2) passed" $(1)

# A failure of the case's own check, with its message after the case started, and neither the
# case nor the run passed. A run that could not start, crashed or ran into the watchdog has no
# such line. Exit status 1 is the bench's own $error, anything above it a crash.
metal_failed = [ $(3) -le 1 ] && awk -v name=$(2) -v failure="$$failure" \
  '$$0 == "CASE " name " started" { started = 1 } \
  started && $$0 ~ failure { found = 1 } \
  $$0 == "CASE " name " passed" || /^BENCH PASS/ { passed = 1 } \
  END { exit !(found && !passed) }' $(1)

# Each new case must pass on the patched copy and fail with +revision=metal on the frozen RTL,
# where it must also pass without +revision=metal, so that the failure comes from the two changes
# and not from the case itself. At gate level the same holds in the mode that METAL_CASES_GATE
# names.
metal-cases: $(METAL_RTL_DIR)/patched
	$(if $(filter pass fail,$(METAL_CASES_GATE)),,$(error METAL_CASES_GATE must be pass or fail))
	test -f "$(METAL_CASES_NETLIST)" || { echo "metal cases: no netlist at $(METAL_CASES_NETLIST)"; exit 1; }
	mkdir -p $(METAL_TB_DIR)/metal $(METAL_TB_DIR)/frozen $(METAL_TB_DIR)/gate
	$(call metal_file_list,$(METAL_DESIGN),$(METAL_TB_DIR)/metal/sim.f)
	$(call metal_file_list,design.json,$(METAL_TB_DIR)/frozen/sim.f)
	python3 -c 'import json, os, sys; sys.path.insert(0, "scripts"); import gate_bench; \
	  out, source = sys.argv[1], sys.argv[2]; \
	  netlist = os.path.abspath(os.path.join(out, "netlist.v")); \
	  gate_bench.prepare_netlist(source, netlist, None); \
	  models = [os.path.abspath(model) for model in ("sim/fakeram7_256x256.sv", "sim/fakeregfile_64x64.sv")]; \
	  bench = [os.path.abspath(name) for name in json.load(open("design.json"))["bench"]["files"]]; \
	  gate_bench.file_list(out, netlist, bench[0], models); \
	  open(os.path.join(out, "files.f"), "a").write("".join(name + "\n" for name in bench[1:]))' \
	  $(METAL_TB_DIR)/gate $(METAL_CASES_NETLIST)
	status=0; \
	for run in $(METAL_CASES); do \
	  name=$${run%%,*}; \
	  name=$${name#+test=}; \
	  metal=$$(echo $$run | tr , ' '); \
	  frozen=$$(echo $$run | tr , ' ' | sed 's/ +revision=metal//'); \
	  case $$name in \
	    id) failure='$(METAL_ID_FAILURE)' ;; \
	    cap_*) failure='$(METAL_CAP_FAILURE)' ;; \
	    *) echo "metal cases: no failure message for $$name"; exit 1 ;; \
	  esac; \
	  log=$(METAL_TB_DIR)/metal/$$name.log; \
	  start=$$(date +%s); \
	  $(call RTL_SIMULATION,$(METAL_TB_DIR)/metal/sim.f,funchal_tre_tb,$$metal) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call metal_passed,$$log,$$name,$$code); then echo "$$name: passes on the metal RTL ($$seconds s)"; \
	  else echo "FAIL $$name: does not pass on the metal RTL, see $$log"; status=1; fi; \
	  log=$(METAL_TB_DIR)/frozen/$$name.log; \
	  start=$$(date +%s); \
	  $(call RTL_SIMULATION,$(METAL_TB_DIR)/frozen/sim.f,funchal_tre_tb,$$metal) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call metal_failed,$$log,$$name,$$code); then echo "$$name: fails its own check on the frozen RTL ($$seconds s)"; \
	  else echo "FAIL $$name: no failure of its own check on the frozen RTL, see $$log"; status=1; fi; \
	  log=$(METAL_TB_DIR)/frozen/$$name-frozen.log; \
	  $(call RTL_SIMULATION,$(METAL_TB_DIR)/frozen/sim.f,funchal_tre_tb,$$frozen) > $$log 2>&1; \
	  code=$$?; \
	  if $(call metal_passed,$$log,$$name,$$code); then echo "$$name: passes on the frozen RTL without +revision=metal"; \
	  else echo "FAIL $$name: does not pass on the frozen RTL without +revision=metal, see $$log"; status=1; fi; \
	  log=$(METAL_TB_DIR)/gate/$$name.log; \
	  start=$$(date +%s); \
	  $(call GATE_SIMULATION,$(METAL_TB_DIR)/gate/files.f,funchal_tre_tb) $$metal > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $(METAL_CASES_GATE) = pass ]; then \
	    if $(call metal_passed,$$log,$$name,$$code); then echo "$$name: passes on the netlist ($$seconds s)"; \
	    else echo "FAIL $$name: does not pass on the netlist, see $$log"; status=1; fi; \
	  else \
	    if $(call metal_failed,$$log,$$name,$$code); then echo "$$name: fails its own check on the netlist ($$seconds s)"; \
	    else echo "FAIL $$name: no failure of its own check on the netlist, see $$log"; status=1; fi; \
	    log=$(METAL_TB_DIR)/gate/$$name-frozen.log; \
	    start=$$(date +%s); \
	    $(call GATE_SIMULATION,$(METAL_TB_DIR)/gate/files.f,funchal_tre_tb) $$frozen > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if $(call metal_passed,$$log,$$name,$$code); then echo "$$name: passes on the netlist without +revision=metal ($$seconds s)"; \
	    else echo "FAIL $$name: does not pass on the netlist without +revision=metal, see $$log"; status=1; fi; \
	  fi; \
	done; \
	exit $$status

# the signals whose function the patch changes, module by module against the frozen RTL, and
# the comparison's failure on a list short of one and on a list with one too many
METAL_DIFF = python3 scripts/metal_diff.py --helper rtl/tre_sync.sv \
  --module tre_apb rtl/tre_apb.sv $(METAL_RTL_DIR)/tre_apb.sv \
  --module tre_registers rtl/tre_registers.sv $(METAL_RTL_DIR)/tre_registers.sv

.PHONY: metal-diff
metal-diff: $(METAL_RTL_DIR)/patched
	$(METAL_DIFF) --expect eco/metal/differences.txt
	! $(METAL_DIFF) --expect tests/cases/metal_diff_short.txt > /dev/null
	! $(METAL_DIFF) --expect tests/cases/metal_diff_long.txt > /dev/null
	@echo "metal diff: the comparison fails on both bad lists, as it must"
