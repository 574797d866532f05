EQUIV_DIR := $(BUILD)/equiv
EQUIV_PLANT ?=

# a module against its version at an earlier commit, memories mapped to registers, registers
# paired by name and proved by equiv_simple and equiv_induct. EQUIV_PLANT=1 plants one fault in
# the new version, which the proof must reject
EQUIV_link_parser_base  ?= e91e428
EQUIV_link_parser_file  := rtl/link/link_parser.sv
EQUIV_link_parser_deps  := rtl/lib/crc32_word.sv rtl/link/link_pkg.sv
EQUIV_link_parser_plant := s/need_mem_done ? S_MEM_DONE : S_REPORT;/need_mem_done ? S_REPORT : S_MEM_DONE;/

# the two modules of the clk_sdram and bd_clk timing work, against the tree before it
EQUIV_sdram_dma_write_base  ?= 9641fbf
EQUIV_sdram_dma_write_file  := rtl/sdram/sdram_dma_write.sv
EQUIV_sdram_dma_write_deps  :=
EQUIV_sdram_dma_write_plant := s/else if (take)              last_word <= remaining == 17'd2;/else if (take) last_word <= remaining == 17'd1;/

EQUIV_bridge_if_base  ?= 9641fbf
EQUIV_bridge_if_file  := rtl/link/bridge_if.sv
EQUIV_bridge_if_deps  := rtl/lib/fifo_sync.sv
EQUIV_bridge_if_plant := s/rx_issue ? budget_spent : budget_kept;/rx_issue ? budget_kept : budget_spent;/

define equiv_module
.PHONY: equiv-$(2)
equiv-$(2):
	@rm -rf $$(EQUIV_DIR)/$(1) && mkdir -p $$(EQUIV_DIR)/$(1)
	git show $$(EQUIV_$(1)_base):$$(EQUIV_$(1)_file) | sed 's/^module $(1)\b/module $(1)_base/' \
	    > $$(EQUIV_DIR)/$(1)/base.sv
	sed 's/^module $(1)\b/module $(1)_new/' $$(EQUIV_$(1)_file) > $$(EQUIV_DIR)/$(1)/new.sv
	@if [ -n "$$(EQUIV_PLANT)" ]; then \
	    sed -i "$$(EQUIV_$(1)_plant)" $$(EQUIV_DIR)/$(1)/new.sv; \
	    if sed "s/^module $(1)\b/module $(1)_new/" $$(EQUIV_$(1)_file) | cmp -s - $$(EQUIV_DIR)/$(1)/new.sv; then \
	        echo "equiv: plant did not apply"; exit 1; fi; fi
	@grep -q '^module $(1)_base' $$(EQUIV_DIR)/$(1)/base.sv && grep -q '^module $(1)_new' $$(EQUIV_DIR)/$(1)/new.sv
	@yosys -q -l $$(EQUIV_DIR)/$(1)/equiv.log -p "read_slang $$(EQUIV_$(1)_deps) \
	    $$(EQUIV_DIR)/$(1)/base.sv $$(EQUIV_DIR)/$(1)/new.sv --top $(1)_base --top $(1)_new; \
	    proc; memory; async2sync; opt_clean; equiv_make $(1)_base $(1)_new equiv; hierarchy -top equiv; \
	    equiv_simple -seq 4; equiv_induct -seq 4; equiv_status -assert" >/dev/null 2>&1; status=$$$$?; \
	  grep -E 'Of those cells' $$(EQUIV_DIR)/$(1)/equiv.log | tail -n 1; \
	  if [ $$$$status = 0 ] && grep -q 'Of those cells [0-9]* are proven and 0 are unproven' $$(EQUIV_DIR)/$(1)/equiv.log; then \
	    echo "equiv: $(1) equal to $$(EQUIV_$(1)_base)"; else echo "equiv: FAIL, $(1) differs from $$(EQUIV_$(1)_base)"; exit 1; fi
endef

$(eval $(call equiv_module,link_parser,link-parser))
$(eval $(call equiv_module,sdram_dma_write,dma-write))
$(eval $(call equiv_module,bridge_if,bridge-if))
