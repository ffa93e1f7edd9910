# HAND-OFF VIEWS
# The views are written from the routed database whose GDS, DEF and constraints the sign-off
# report names, and each is read back once by the tool that takes it.
VIEWS    ?= $(PROJECT_DIR)/build/views
TYP_LIBS  = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach size,2048x64 1024x64 512x64,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
VIEWS_ENV = VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_DEF=$(RESULTS)/6_final.def VIEWS_GDS=$(SEALED_GDS) \
  VIEWS_SDC="$(addprefix $(PROJECT_DIR)/constraints/laoag_dp_,func.sdc shift.sdc)" \
  VIEWS_SIGNOFF_REPORT=$(SIGNOFF_DIR)/laoag_dp/report.json VIEWS_RCX=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  VIEWS_CORNERS="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C" VIEWS_SLOW_LIBS="$(SLOW_LIBS)" \
  VIEWS_CAP_SCALE="slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88" \
  VIEWS_SCALE_SPEF=$(PROJECT_DIR)/scripts/scale_spef.py VIEWS_OPEN_PINS=$(PROJECT_DIR)/scripts/lef_open_pins.py \
  VIEWS_IO_SUPPLY=$(PROJECT_DIR)/scripts/lib_io_supply.py \
  VIEWS_TYP_LIBS="$(TYP_LIBS)" VIEWS_FAST_LIBS="$(FAST_LIBS)" VIEWS_LEFS="$(LAYOUT_LEFS)" \
  VIEWS_HOOK=$(VIEWS_HOOK) VIEWS_THREADS=$(LAYOUT_THREADS)

# $(call views_read,FOLDER): the read-back of the views in FOLDER, with its log there.
define views_read
	@VIEWS_OUT=$(1) $(VIEWS_ENV) $(LAYOUT_RUN) $(PROJECT_DIR)/flow/views_read.tcl > $(1)/read.log 2>&1; \
	  status=$$?; grep -E "^(Error|FAULT|Read|Views read)" $(1)/read.log; \
	  [ $$status -eq 0 ] || { echo "views: the read-back failed, see $(1)/read.log"; exit 1; }
endef

.PHONY: views views-read views-selftest
views:
	@mkdir -p $(VIEWS)
	@VIEWS_OUT=$(VIEWS) $(VIEWS_ENV) $(LAYOUT_RUN) $(PROJECT_DIR)/flow/views.tcl > $(VIEWS)/views.log 2>&1; \
	  status=$$?; grep -E "^(Error|SIGNED|SAME|scale_spef|lef_open_pins|lib_io_supply|Sign-off|Session|View|Slack|Note)" $(VIEWS)/views.log; \
	  [ $$status -eq 0 ] || { echo "views: failed, see $(VIEWS)/views.log"; exit 1; }
	$(call views_read,$(VIEWS))

views-read:
	$(call views_read,$(VIEWS))

# Each case reads a copy of the views with one of them spoiled: the slow model cut short, an
# instance in the slow parasitics that the netlist lacks, a net left out of them, the
# abstract without irq, the abstract with TopMetal2 blocked over the whole die again, and the
# slow model with IOVDD at the core's voltage. Each must fail the read-back with its message, which the views as
# built must not show.
VIEWS_SELFTEST = $(PROJECT_DIR)/build/views_selftest
VIEWS_SLOW     = laoag_dp_slow_1p08V_125C
views_comma   := ,
views_lp      := (
views_rp      := )

define views_case
	@rm -rf $(VIEWS_SELFTEST)/$(1) && mkdir -p $(VIEWS_SELFTEST)/$(1)/logs
	@ln -s $(VIEWS)/laoag_dp* $(VIEWS_SELFTEST)/$(1)/ && cp $(VIEWS)/logs/counts.tsv $(VIEWS_SELFTEST)/$(1)/logs/
	@rm $(VIEWS_SELFTEST)/$(1)/$(2) && $(3) $(VIEWS)/$(2) > $(VIEWS_SELFTEST)/$(1)/$(2)
	@VIEWS_OUT=$(VIEWS_SELFTEST)/$(1) $(VIEWS_ENV) $(LAYOUT_RUN) $(PROJECT_DIR)/flow/views_read.tcl \
	  > $(VIEWS_SELFTEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "views-selftest: $(1): the read-back passed"; exit 1; fi; \
	if ! grep -Eq '$(4)' $(VIEWS_SELFTEST)/$(1).log; then echo "views-selftest: $(1): no '$(4)'"; exit 1; fi; \
	if grep -Eq '$(4)' $(VIEWS)/read.log; then echo "views-selftest: $(1): the views as built show '$(4)' too"; exit 1; fi; \
	echo "views-selftest: $(1): caught, $$(grep -E '$(4)' $(VIEWS_SELFTEST)/$(1).log | head -n 1)"
endef

views-selftest:
	@test -f $(VIEWS)/read.log || { echo "views-selftest: no $(VIEWS)/read.log, run make views first"; exit 1; }
	$(call views_case,liberty,$(VIEWS_SLOW).lib,head -c 40000,^FAULT liberty_slow_1p08V_125C: .*syntax error)
	$(call views_case,spef,$(VIEWS_SLOW).spef,sed 's/^\(\*[0-9]*\) IO_BOND_u_pad_clk$$/\1 IO_BOND_u_pad_gone/',^FAULT spef_slow_1p08V_125C: .*has no pin IO_BOND_u_pad_gone)
	$(call views_case,spef_net,$(VIEWS_SLOW).spef,awk '/^\*D_NET \*1 /{skip = 1} !skip {print} /^\*END/{skip = 0}',^FAULT spef_slow_1p08V_125C: 1 unannotated drivers)
	$(call views_case,lef,laoag_dp.lef,sed '/^  PIN irq$$/$(views_comma)/^  END irq$$/d',^FAULT lef: signal pins differ .*missing \{irq output\})
	$(call views_case,lef_cover,laoag_dp.lef,sed 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 3853 3853 ;/',^FAULT lef: obstruction on TopMetal2 covers pin)
	$(call views_case,lib_supply,$(VIEWS_SLOW).lib,sed 's/^  voltage_map."IOVDD".*/  voltage_map$(views_lp)"IOVDD"$(views_comma) 1.08$(views_rp);/',^FAULT liberty_slow_1p08V_125C: IOVDD at 1.08 V)
	@echo "views-selftest: every spoiled view was caught"
