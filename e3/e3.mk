E3_DESIGN = e3/design.json
E3_PATCH = e3/top.patch
E3_TOP_FILE = $(METAL_RTL_DIR)/funchal_tre_e3.sv
E3_UNITS_PATCH = e3/units.patch
E3_UNITS = tre_engine_queue.sv tre_distributor.sv
E3_RTL_DIR = $(BUILD)/e3/rtl
E3_UNIT_FILES = $(addprefix $(E3_RTL_DIR)/,$(E3_UNITS))

.PHONY: e3-rtl
e3-rtl: $(E3_TOP_FILE) $(E3_UNIT_FILES)

# The derivative's top is the frozen top with its own module name and three engines, made
# beside the metal revision's patched files, whose function it carries. It depends on them so
# that a new metal copy, which empties the folder, comes first. The patch must apply exactly.
$(E3_TOP_FILE): $(E3_PATCH) rtl/funchal_tre.sv $(METAL_RTL_DIR)/patched
	rm -rf $(METAL_RTL_DIR)/e3-work
	mkdir -p $(METAL_RTL_DIR)/e3-work/rtl
	cp rtl/funchal_tre.sv $(METAL_RTL_DIR)/e3-work/rtl/
	patch -d $(METAL_RTL_DIR)/e3-work -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(E3_PATCH)) > $(METAL_RTL_DIR)/e3-patch.log 2>&1 \
	  || { cat $(METAL_RTL_DIR)/e3-patch.log; rm -rf $(METAL_RTL_DIR)/e3-work; exit 1; }
	! grep -i "offset\|fuzz" $(METAL_RTL_DIR)/e3-patch.log || { rm -rf $(METAL_RTL_DIR)/e3-work; exit 1; }
	mv $(METAL_RTL_DIR)/e3-work/rtl/funchal_tre.sv $@
	rm -rf $(METAL_RTL_DIR)/e3-work

# The derivative's distributor and engine queues, patched copies of the frozen units with
# the same module names, so that instance paths stay those of the block.
$(E3_RTL_DIR)/patched: $(E3_UNITS_PATCH) $(addprefix rtl/,$(E3_UNITS))
	rm -rf $(E3_RTL_DIR) $(E3_RTL_DIR)-work
	mkdir -p $(E3_RTL_DIR)-work/rtl
	cp $(addprefix rtl/,$(E3_UNITS)) $(E3_RTL_DIR)-work/rtl/
	patch -d $(E3_RTL_DIR)-work -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(E3_UNITS_PATCH)) > $(BUILD)/e3/units-patch.log 2>&1 \
	  || { cat $(BUILD)/e3/units-patch.log; rm -rf $(E3_RTL_DIR)-work; exit 1; }
	! grep -i "offset\|fuzz" $(BUILD)/e3/units-patch.log || { rm -rf $(E3_RTL_DIR)-work; exit 1; }
	mv $(E3_RTL_DIR)-work/rtl $(E3_RTL_DIR)
	rm -rf $(E3_RTL_DIR)-work
	touch $@

$(E3_UNIT_FILES): $(E3_RTL_DIR)/patched

# queue trace of the workload run, one seed a run: the rate over the design file's measuring
# window and where the backlog sits at every stall of it. The bench runs unchanged inside
# sim/tre_rate_trace.sv, built as the sign-off command builds the bench, so that the traffic
# is the same.
RATE_WINDOW := $(shell python3 -c 'import json, re; d = json.load(open("$(E3_DESIGN)")); \
  print(re.search(r"window_cycles=(\d+)", d["bench"]["plusargs"][0]).group(1))')
RATE_DIR = $(BUILD)/e3/rate
RATE_SOURCES = sim/icg_asap7.sv $(shell python3 -c 'import json; d = json.load(open("$(E3_DESIGN)")); \
  print(" ".join(d["files"] + ["sim/fakeram7_256x256.sv", "sim/fakeregfile_64x64.sv"] + d["bench"]["files"]))') \
  sim/tre_rate_trace.sv

.PHONY: e3-rate-trace
e3-rate-trace: e3-rtl
	rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DTRE_E3 -Itb \
	  --cc --main --exe --build -j 4 --Mdir $(RATE_DIR)/obj --top-module tre_rate_trace -o trace \
	  $(RATE_SOURCES) > $(RATE_DIR)/build.log 2>&1 || { tail $(RATE_DIR)/build.log; exit 1; }
	printf '%s\n' $(RATE_SEEDS) | xargs -P 4 -I SEED sh -c \
	  '$(RATE_DIR)/obj/trace +verilator+seed+1 +test=workload +window_cycles=$(RATE_WINDOW) +seed=SEED > $(RATE_DIR)/seedSEED.log 2>&1'
	for seed in $(RATE_SEEDS); do \
	  grep -q "BENCH PASS" $(RATE_DIR)/seed$$seed.log || { echo "seed $$seed: bench failed"; exit 1; }; \
	  echo "seed $$seed: $$(grep -h '^FIGURE' $(RATE_DIR)/seed$$seed.log | tr '\n' ' ')"; \
	  python3 scripts/rate_trace.py --window $(RATE_WINDOW) $(RATE_DIR)/seed$$seed.log > $(RATE_DIR)/seed$$seed.txt || exit 1; \
	  head -1 $(RATE_DIR)/seed$$seed.txt; \
	done
	! python3 scripts/rate_trace.py tests/cases/rate_trace_short.log > /dev/null 2>&1
