# equivalence of the top's final netlist with its RTL; the slices are black boxes compared at their pins
# scan_en is held low, the scan outputs, which the RTL ties low, are taken off both sides, and the slices'
# scan inputs, which the RTL wires to the top's scan inputs and the netlist to its lockup latches, are tied low
# on both sides, since a slice reads them only while scan_en is high
TOP_EQCHECK_DIR := build/qpc_top/equiv
TOP_EQCHECK_LIBS := $(subst $(empty) $(empty),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS) $(LIB_DIR)/fakeregfile_64x64.lib,'$(lib)')))

.PHONY: equiv-top
equiv-top: $(TOP_EQCHECK_DIR)/result.txt

$(TOP_EQCHECK_DIR)/result.txt: build/qpc_top/final/qpc_top.gds build/qpc_top/synth/inputs.sha256 $(call script_stamp,tools/eqcheck.yaml tools/equiv.mk)
	rm -rf $(TOP_EQCHECK_DIR) && mkdir -p $(TOP_EQCHECK_DIR)/in
	$(GATESYN) ref --top qpc_top $(addprefix --lib ,$(SLOW_LIBS) $(LIB_DIR)/fakeregfile_64x64.lib) --blackbox qpc_slice \
	  --remove-port scan_out -o $(TOP_EQCHECK_DIR)/in/ref.v $(qpc_top_rtl) > $(TOP_EQCHECK_DIR)/ref.log 2>&1
	perl -0pi -e 's/\.scan_in\((?:\{[^}]*\}|[^(){}]*)\)/.scan_in(8'"'"'b0)/g' $(TOP_EQCHECK_DIR)/in/ref.v
	test $$(grep -c "scan_in(8'b0)" $(TOP_EQCHECK_DIR)/in/ref.v) -eq 4
	perl -0pe 's/(module qpc_top\s*\([^;]*?)(?:,\s*scan_out(?=\s*\))|\bscan_out\s*,\s*)/$$1/s; s/\boutput\s+(\[39:0\]\s*)scan_out\s*;/wire $$1scan_out;/; s/\.scan_in\(\{[^}]*\}\)/.scan_in(8'"'"'b0)/g' \
	  build/qpc_top/final/qpc_top.v > $(TOP_EQCHECK_DIR)/in/net.v
	test $$(grep -c "scan_in(8'b0)" $(TOP_EQCHECK_DIR)/in/net.v) -eq 4
	cp -r build/qpc_top/synth/stages $(TOP_EQCHECK_DIR)/in/stages
	sed -e "s|@LIBS@|$(TOP_EQCHECK_LIBS)|" \
	  -e 's|@TOP@|qpc_top|g' -e "s|@CLOCKS@|'clk', 'ring_clk', 'scan_clk'|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/eqcheck.yaml > $(TOP_EQCHECK_DIR)/job.yaml
	cd $$(realpath $(TOP_EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "exit $$status" > result.new; test $$status -eq 0 && mv result.new result.txt
