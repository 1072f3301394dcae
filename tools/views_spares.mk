# ============================================================================
# views_spares.mk : spare cell list and its read-back check
# ============================================================================

HANDOFF_SPARES := $(HANDOFF_DIR)/$(TOP)_spares.txt
SPARE_LEFS      = $(foreach lef,$(filter-out %.tlef,$(STREAM_LEFS)),--lef $(lef))

.PHONY: views-check-spares

handoff-views: $(HANDOFF_SPARES)

handoff-views-check: views-check-spares

$(HANDOFF_SPARES): $(FINAL_DEF) scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $(FINAL_DEF) $(SPARE_LEFS) --out $@ || { rm -f $@; exit 1; }

# The list against the routed DEF: same cells, places, orientations and
# status, every free spare's input on its group's tie and its output open
views-check-spares:
	$(call view_check,spares,python3 scripts/spare_list.py --def $(FINAL_DEF) $(SPARE_LEFS) --check $(HANDOFF_SPARES))
