EQUIV_DIR := $(BUILD)/equiv
EQUIV_BASE ?= e91e428
EQUIV_PLANT ?=

# link_parser against its version at EQUIV_BASE, registers paired by name and proved by induction.
# EQUIV_PLANT=1 swaps two next states of the loss choice, which the proof must reject.
.PHONY: equiv-link-parser
equiv-link-parser:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	git show $(EQUIV_BASE):rtl/link/link_parser.sv | sed 's/^module link_parser\b/module link_parser_base/' \
	    > $(EQUIV_DIR)/link_parser_base.sv
	sed 's/^module link_parser\b/module link_parser_new/' rtl/link/link_parser.sv > $(EQUIV_DIR)/link_parser_new.sv
	@if [ -n "$(EQUIV_PLANT)" ]; then \
	    sed -i 's/need_mem_done ? S_MEM_DONE : S_REPORT;/need_mem_done ? S_REPORT : S_MEM_DONE;/' $(EQUIV_DIR)/link_parser_new.sv; \
	    grep -q 'need_mem_done ? S_REPORT : S_MEM_DONE;' $(EQUIV_DIR)/link_parser_new.sv || { echo "equiv: plant did not apply"; exit 1; }; fi
	@grep -q '^module link_parser_base' $(EQUIV_DIR)/link_parser_base.sv && grep -q '^module link_parser_new' $(EQUIV_DIR)/link_parser_new.sv
	yosys -q -l $(EQUIV_DIR)/equiv.log -p "read_slang rtl/lib/crc32_word.sv rtl/link/link_pkg.sv \
	    $(EQUIV_DIR)/link_parser_base.sv $(EQUIV_DIR)/link_parser_new.sv --top link_parser_base --top link_parser_new; \
	    proc; async2sync; opt_clean; equiv_make link_parser_base link_parser_new equiv; hierarchy -top equiv; \
	    equiv_simple -seq 4; equiv_induct -seq 4; equiv_status -assert" >/dev/null 2>&1; status=$$?; \
	  grep -E 'Of those cells' $(EQUIV_DIR)/equiv.log | tail -n 1; \
	  if [ $$status = 0 ] && grep -q 'Of those cells [0-9]* are proven and 0 are unproven' $(EQUIV_DIR)/equiv.log; then \
	    echo "equiv: link_parser equal to $(EQUIV_BASE)"; else echo "equiv: FAIL, link_parser differs from $(EQUIV_BASE)"; exit 1; fi
