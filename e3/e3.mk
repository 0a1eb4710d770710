E3_DESIGN = e3/design.json
E3_PATCH = e3/top.patch
E3_TOP_FILE = $(METAL_RTL_DIR)/funchal_tre_e3.sv

.PHONY: e3-rtl
e3-rtl: $(E3_TOP_FILE)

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
