# The kit's extra DRC rules on the top's GDS, which sign-off leaves out at the top's
# size, in a run of their own. Included by the Makefile after scripts/checks.mk, whose
# helpers it uses.

# The kit's extra rule deck split by rule family (scripts/drc_extra_split.py), each part
# with only the derived layers that its rules read, run DRC_EXTRA_JOBS at a time with
# DRC_EXTRA_THREADS threads each, in DRC_EXTRA_MODE (deep, as the deck sets it, or flat),
# with DRC_EXTRA_TIMEOUT seconds a part (KLayout may not stop on a plain TERM, so a KILL
# follows a minute later). A part that does not finish in time is listed
# with its rules as not run. drc-extra-rerun runs the parts named in DRC_EXTRA_PARTS
# again in the same folder, with the settings given, and writes the table again.
DRC_PARTS_BUILD = $(TOP_BUILD)/drc_extra_parts
KIT_EXTRA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_EXTRA_JOBS ?= 4
DRC_EXTRA_THREADS ?= 1
DRC_EXTRA_MODE ?= deep
DRC_EXTRA_TIMEOUT ?= 3600
DRC_EXTRA_PARTS ?= $$(cut -f1 $(DRC_PARTS_BUILD)/parts.tsv)
# Rule families written as one part a rule, such as the latch-up rules (LU), whose
# rules each grow shapes in many steps and need different derived layers
DRC_EXTRA_BY_RULE ?=

# $(call drc_parts,PARTS) runs the named parts, each into PART.lyrdb, PART.out and
# PART.status (exit status, wall seconds, mode and threads)
drc_parts = for part in $(1); do echo $$part; done | xargs -P $(DRC_EXTRA_JOBS) -I PART sh -c \
	  'rm -f $(DRC_PARTS_BUILD)/PART.lyrdb $(DRC_PARTS_BUILD)/PART.log $(DRC_PARTS_BUILD)/PART.status; \
	   start=$$(date +%s); timeout -k 60 $(DRC_EXTRA_TIMEOUT) klayout -b -r $(DRC_PARTS_BUILD)/PART.drc \
	     -rd input=$(abspath $(TOP_BUILD))/final.gds -rd topcell=pca_top -rd run_mode=$(DRC_EXTRA_MODE) \
	     -rd threads=$(DRC_EXTRA_THREADS) -rd report=$(abspath $(DRC_PARTS_BUILD))/PART.lyrdb \
	     -rd log=$(abspath $(DRC_PARTS_BUILD))/PART.log > $(DRC_PARTS_BUILD)/PART.out 2>&1; status=$$?; \
	   echo "$$status $$(( $$(date +%s) - start )) $(DRC_EXTRA_MODE) $(DRC_EXTRA_THREADS)" > $(DRC_PARTS_BUILD)/PART.status; \
	   echo "PART ended $$status"'
drc_parts_report = python3 scripts/drc_extra_report.py $(DRC_PARTS_BUILD) --timeout $(DRC_EXTRA_TIMEOUT) \
	  | tee $(DRC_PARTS_BUILD)/report.txt; exit $${PIPESTATUS[0]}

.PHONY: drc-extra-parts drc-extra-rerun

drc-extra-parts: selftest-drc-extra
	$(call require,$(TOP_BUILD)/final.gds,make finish-top)
	rm -rf $(DRC_PARTS_BUILD) && mkdir -p $(DRC_PARTS_BUILD)
	python3 scripts/drc_extra_split.py --deck $(KIT_EXTRA_DECK) --out $(DRC_PARTS_BUILD) \
	  --by-rule $(DRC_EXTRA_BY_RULE)
	$(call drc_parts,$(DRC_EXTRA_PARTS))
	$(drc_parts_report)

drc-extra-rerun:
	$(call require,$(DRC_PARTS_BUILD)/parts.tsv,make drc-extra-parts)
	python3 scripts/drc_extra_split.py --deck $(KIT_EXTRA_DECK) --out $(DRC_PARTS_BUILD) \
	  --by-rule $(DRC_EXTRA_BY_RULE)
	$(call drc_parts,$(DRC_EXTRA_PARTS))
	$(drc_parts_report)

# Bad inputs of the split run's table and of the split: a part that timed out, a part
# that printed no count for one of its rules, a part with a marker, a deck with a
# line among its derived layers that is not an assignment, and a rule family to split
# by rule that the deck does not have
DRC_EXTRA_CASES = tests/checks/drc_extra
DRC_EXTRA_BAD = $(CHECKS_BUILD)/selftest/drc_extra

.PHONY: selftest-drc-extra

selftest-drc-extra:
	@mkdir -p $(DRC_EXTRA_BAD)
	@$(call expect_fail,python3 scripts/drc_extra_report.py $(DRC_EXTRA_CASES)/timed_out --timeout 3600,not run (A. timed out): A.a,$(DRC_EXTRA_BAD)/timed_out.log)
	@$(call expect_fail,python3 scripts/drc_extra_report.py $(DRC_EXTRA_CASES)/silent_rule --timeout 3600,not run (A. no count for A.b),$(DRC_EXTRA_BAD)/silent_rule.log)
	@$(call expect_fail,python3 scripts/drc_extra_report.py $(DRC_EXTRA_CASES)/marker --timeout 3600,DRC-EXTRA FAIL 1 markers,$(DRC_EXTRA_BAD)/marker.log)
	@$(call expect_fail,python3 scripts/drc_extra_split.py --deck $(DRC_EXTRA_CASES)/bad_deck.drc --out $(DRC_EXTRA_BAD)/split,deck line 4 is not understood,$(DRC_EXTRA_BAD)/split.log)
	@$(call expect_fail,python3 scripts/drc_extra_split.py --deck $(KIT_EXTRA_DECK) --out $(DRC_EXTRA_BAD)/split_family --by-rule XX,no rule family XX in the deck,$(DRC_EXTRA_BAD)/split_family.log)
