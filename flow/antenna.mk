# STRICT ANTENNA CHECK
# The sign-off's antenna check reads the technology LEF's rules, and the pads' LEF gives no gate
# area for their inputs (bondpad_70x70, sg13g2_IOPadOut30mA), so the nets into the output pads
# go unchecked there. This runs the kit's antenna deck on the sealed GDS instead, in a copy made
# in the build folder in which a protection diode counts for a layer only where that layer or
# one below it joins the diode to the gate: the kit's deck counts a diode that only a metal above
# joins, which the charge collected on the lower layers does not reach during manufacture.
# The deck evaluates nets on one thread whatever its thread count: on this chip it took
# 3 h 26 min and at most 8.3 GB (run antenna_strict_close), so make signoff leaves it out.
ANTENNA_DIR   = $(BUILD)/antenna_strict
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CHECK = python3 $(PROJECT_DIR)/scripts/antenna_summary.py

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(SEALED_GDS)
	@mkdir -p $(ANTENNA_DIR)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "antenna-strict: the kit's deck did not take the four changes"; exit 1; }
	@klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(SEALED_GDS) -rd topcell=laoag_dp \
	  -rd report=$(ANTENNA_DIR)/antenna.lyrdb -rd threads=4 > $(ANTENNA_DIR)/antenna.log 2>&1; \
	  echo $$? > $(ANTENNA_DIR)/status
	@$(ANTENNA_CHECK) --report $(ANTENNA_DIR)/antenna.lyrdb --log $(ANTENNA_DIR)/antenna.log \
	  --status $$(cat $(ANTENNA_DIR)/status) > $(ANTENNA_DIR)/summary.txt 2>&1; \
	  status=$$?; cat $(ANTENNA_DIR)/summary.txt; exit $$status

# The summary must refuse a report with one marker added, a report that lacks a rule, a log
# that stops short and a failed deck; the report as written must not show those messages.
define antenna_case
	@$(2) > $(ANTENNA_DIR)/selftest/$(1).lyrdb
	@$(3) > $(ANTENNA_DIR)/selftest/$(1).log
	@$(ANTENNA_CHECK) --report $(ANTENNA_DIR)/selftest/$(1).lyrdb --log $(ANTENNA_DIR)/selftest/$(1).log \
	  --status $(4) > $(ANTENNA_DIR)/selftest/$(1).out 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "antenna-strict-selftest: $(1): passed"; exit 1; fi; \
	if ! grep -Eq '$(5)' $(ANTENNA_DIR)/selftest/$(1).out; then echo "antenna-strict-selftest: $(1): no '$(5)'"; exit 1; fi; \
	if grep -Eq '$(5)' $(ANTENNA_DIR)/summary.txt; then echo "antenna-strict-selftest: $(1): the run shows '$(5)' too"; exit 1; fi; \
	echo "antenna-strict-selftest: $(1): caught, $$(grep -E '$(5)' $(ANTENNA_DIR)/selftest/$(1).out | head -n 1)"
endef

ANTENNA_MARKER = <item><tags/><category>'\''Ant.b_Metal2'\''</category><cell>laoag_dp</cell><visited>false</visited><multiplicity>1</multiplicity><values><value>text: selftest</value></values></item>

antenna-strict-selftest:
	@test -f $(ANTENNA_DIR)/summary.txt || { echo "antenna-strict-selftest: run make antenna-strict first"; exit 1; }
	@rm -rf $(ANTENNA_DIR)/selftest && mkdir -p $(ANTENNA_DIR)/selftest
	$(call antenna_case,marker,sed 's|<items>|&$(ANTENNA_MARKER)|' $(ANTENNA_DIR)/antenna.lyrdb,cat $(ANTENNA_DIR)/antenna.log,0,^MARKERS Ant.b_Metal2 +1 )
	$(call antenna_case,rule,sed '/<name>Ant.h<.name>/s/Ant.h/Ant.x/' $(ANTENNA_DIR)/antenna.lyrdb,cat $(ANTENNA_DIR)/antenna.log,0,^ANTENNA FAIL: the report lacks 1 of)
	$(call antenna_case,short,cat $(ANTENNA_DIR)/antenna.lyrdb,grep -v 'Executing rule Ant.i' $(ANTENNA_DIR)/antenna.log,0,^ANTENNA FAIL: the deck.s log .* does not reach)
	$(call antenna_case,status,cat $(ANTENNA_DIR)/antenna.lyrdb,cat $(ANTENNA_DIR)/antenna.log,1,^ANTENNA FAIL: the deck ended with status 1)
	@echo "antenna-strict-selftest: every spoiled input was caught"
