# Hand-off views of cqt_port and cqt_top, from the final databases and their sign-off
.PHONY: handoff handoff-bad-inputs

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_RUN     ?=
HANDOFF_RUN_cqt_port ?= $(HANDOFF_RUN)
HANDOFF_RUN_cqt_top  ?= $(HANDOFF_RUN)
HANDOFF_LEVELS  := cqt_port cqt_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_KIT     := $(foreach corner,SS TT FF,$(call kit_libs,$(ALL_VT),$(corner)))
STA             ?= sta

# Runs that built the final databases, one for both levels or one for each
ifneq ($(filter handoff $(HANDOFF)/manifest.tsv,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN_cqt_port)),)
$(error name the run of each final database, as in make handoff HANDOFF_RUN_cqt_port=port-full-5 HANDOFF_RUN_cqt_top=top-full-6)
endif
ifeq ($(strip $(HANDOFF_RUN_cqt_top)),)
$(error name the run of each final database, as in make handoff HANDOFF_RUN_cqt_port=port-full-5 HANDOFF_RUN_cqt_top=top-full-6)
endif
endif

# Sign-off corner of each flow corner
signoff_corner_slow    := SS
signoff_corner_typical := TT
signoff_corner_fast    := FF
spef_of = $(BUILD)/signoff/$(1)/parasitics/$(signoff_corner_$(2)).spef

# OpenROAD session of handoff_views.tcl: $(1) level, $(2) corners, $(3) more
# settings, $(4) log name
define handoff_session
@mkdir -p $(HANDOFF)/logs $(HANDOFF_WORK)/$(1)
@echo "handoff $(1): $(4)"
@start=$$(date +%s); log=$(HANDOFF)/logs/$(4).log; \
env $(call openroad_env,$(1),handoff_views,$(2)) OUT_DIR=$(HANDOFF_WORK)/$(1) \
  HANDOFF_DATABASE=$(BUILD)/$(1)/final.odb HANDOFF_WORK=$(HANDOFF_WORK) \
  $(foreach corner,$(2),HANDOFF_SPEF_$(corner)=$(call spef_of,$(1),$(corner))) $(3) \
  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/handoff_views.tcl > $$log 2>&1; status=$$?; \
echo "elapsed $$(( $$(date +%s) - start )) s" >> $$log; \
if [ $$status -ne 0 ]; then tail -25 $$log; exit 1; fi
endef

# sta session of handoff_sta.tcl: $(1) log name, $(2) settings. The session
# must print its PASS lines.
define handoff_sta
@mkdir -p $(HANDOFF)/logs
@start=$$(date +%s); log=$(HANDOFF)/logs/$(1).log; \
env $(2) $(STA) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/handoff_sta.tcl > $$log 2>&1; status=$$?; \
echo "elapsed $$(( $$(date +%s) - start )) s" >> $$log; \
grep -E '^(PASS|Error)' $$log; \
if [ $$status -ne 0 ] || ! grep -q '^PASS handoff link' $$log \
  $(if $(findstring HANDOFF_SDC=,$(2)),|| ! grep -q '^PASS handoff sdc' $$log); then tail -15 $$log; exit 1; fi
endef

# Checks, each failing with its own line
sdc_sources = if grep -n source $(1); then echo "handoff: $(1) sources a file"; exit 1; fi
sdc_resolved = if ! grep -q -- '-reference_pin' $(1); then echo "handoff: $(1) gives no port delay against a register clock pin"; exit 1; fi
sdc_undriven = if grep -n set_driving_cell $(1); then echo "handoff: $(1) keeps a driving cell"; exit 1; fi
modules_once = twice=$$(sed -n 's/^module \([^ (]*\).*/\1/p' $(1) | sort | uniq -d); \
  if [ -n "$$twice" ]; then echo "handoff: $(1) defines $$twice more than once"; exit 1; fi
same_database = if ! cmp -s $(1) $(2); then echo "handoff: the sign-off ran on $(2), another database than $(1)"; exit 1; fi
newer_than_signoff = if [ ! -f $(1) ]; then echo "handoff: $(1) is missing"; exit 1; fi; \
  for netlist in $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/signoff/$(level)/layout/final.v); do \
  if [ ! $(1) -nt $$netlist ]; then echo "handoff: $(1) is older than $$netlist"; exit 1; fi; done

# Sign-off of the final database
# The netlists and parasitics come from the sign-off, which must have run on
# the database that the GDS and the abstract are written from. Its copy is
# no prerequisite, because the stage rule of final.odb would match it.
$(HANDOFF_WORK)/%.signed: $(BUILD)/%/final.odb
	@mkdir -p $(@D)
	@$(call same_database,$<,$(BUILD)/signoff/$*/layout/final.odb)
	@touch $@

# GDS
$(HANDOFF)/%.gds: $(BUILD)/%/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$*/final.gds $@

# Abstract
$(HANDOFF)/%.lef: $(BUILD)/%/final.odb $(FLOW_DIR)/handoff_views.tcl $(FLOW_DIR)/load.tcl | $(HANDOFF_KIT)
	$(call handoff_session,$*,slow,HANDOFF_VIEW=lef HANDOFF_TARGET=$@,$*_lef)

# Netlists
$(HANDOFF)/%.v: $(BUILD)/signoff/%/layout/final.v $(HANDOFF_WORK)/%.signed
	@mkdir -p $(@D)
	cp $< $@

# Flat netlist: the top with its partition, linked in sta
$(HANDOFF)/cqt_top_flat.v: $(HANDOFF)/cqt_top.v $(HANDOFF)/cqt_port.v $(FLOW_DIR)/handoff_sta.tcl | $(HANDOFF_KIT)
	cat $(HANDOFF)/cqt_top.v $(HANDOFF)/cqt_port.v > $@.tmp
	@$(call modules_once,$@.tmp)
	$(call handoff_sta,cqt_top_flat_link,HANDOFF_TOP=cqt_top HANDOFF_NETLIST=$@.tmp \
	  HANDOFF_LIBS="$(call kit_libs,$(ALL_VT),SS) $(foreach macro,$(MACROS_cqt_top),$(KIT_LIB)/$(macro).lib)")
	@mv $@.tmp $@

# Parasitics of each corner, as the sign-off extracted them
define handoff_parasitics
$(HANDOFF)/%_$(1).spef: $(BUILD)/signoff/%/parasitics/$(signoff_corner_$(1)).spef $(HANDOFF_WORK)/%.signed
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(corner))))

# Constraints of each mode, resolved on the extracted layout and read back on
# the level's netlist
define handoff_constraints
$(HANDOFF)/%_$(1).sdc: constraints/%_$(1).sdc constraints/%_io.sdc constraints/clocks.sdc $(HANDOFF)/%.v \
  $(HANDOFF_WORK)/%.signed $(FLOW_DIR)/handoff_views.tcl $(FLOW_DIR)/handoff_sta.tcl | $(HANDOFF_KIT)
	$$(call handoff_session,$$*,$(HANDOFF_CORNERS),HANDOFF_VIEW=sdc HANDOFF_MODEL=0 HANDOFF_TARGET=$$@.tmp HANDOFF_SDC=$$<,$$*_$(1)_sdc)
	@$$(call sdc_sources,$$@.tmp)
	@$$(call sdc_resolved,$$@.tmp)
	$$(call handoff_sta,$$*_$(1)_sdc_read,HANDOFF_TOP=$$* HANDOFF_NETLIST=$(HANDOFF)/$$*.v HANDOFF_SDC=$$@.tmp \
	  HANDOFF_LIBS="$$(call kit_libs,$(ALL_VT),SS) $$(call macro_libs_$$*,slow)")
	@mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode))))

# Timing models
# The constraints of the flow, with the partition's clock port undriven, are
# resolved once on all corners and then read without any driving cell, so
# that no driver's delay is counted into the arcs.
$(HANDOFF_WORK)/%_model.sdc: constraints/%.sdc constraints/%_io.sdc constraints/clocks.sdc \
  $(HANDOFF_WORK)/%.signed $(FLOW_DIR)/handoff_views.tcl | $(HANDOFF_KIT)
	$(call handoff_session,$*,$(HANDOFF_CORNERS),HANDOFF_VIEW=sdc HANDOFF_MODEL=1 HANDOFF_TARGET=$@ HANDOFF_SDC=$<,$*_model_sdc)
	@$(call sdc_sources,$@)
	@$(call sdc_resolved,$@)
	@$(call sdc_undriven,$@)

define handoff_liberty
$(HANDOFF)/%_$(1).lib: $(HANDOFF_WORK)/%_model.sdc $(HANDOFF_WORK)/%.signed $(FLOW_DIR)/handoff_views.tcl | $(HANDOFF_KIT)
	$$(call handoff_session,$$*,$(1),HANDOFF_VIEW=lib HANDOFF_TARGET=$$@ HANDOFF_SDC=$$<,$$*_$(1)_lib)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# The top's models see each partition through its own Liberty view.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/cqt_top_$(corner).lib: $(BUILD)/cqt_port/views/cqt_port_$(corner).lib))

# Flat reports of make checks
# They must be newer than the sign-off netlists that they were timed on.
HANDOFF_FLAT_REPORTS := summary.txt $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner).summary \
  $(foreach check,setup hold in_setup in_hold out_setup out_hold,$(mode)_$(corner)_$(check).rpt)))
HANDOFF_CLOCK_REPORTS := summary.txt SS.summary FF.summary SS.rpt FF.rpt

$(HANDOFF)/reports/flat/%: $(FLAT_OUT)/%
	@mkdir -p $(@D)
	@$(call newer_than_signoff,$<)
	cp $< $@

$(HANDOFF)/reports/clock/%: $(CLOCK_OUT)/%
	@mkdir -p $(@D)
	@$(call newer_than_signoff,$<)
	cp $< $@

# Manifest
# One row for each file: level, view, corner or mode, and where it came from
comma := ,
corner_SS := slow
corner_FF := fast
HANDOFF_RUN_flat := $(HANDOFF_RUN_cqt_port)$(if $(filter-out $(HANDOFF_RUN_cqt_port),$(HANDOFF_RUN_cqt_top)),+$(HANDOFF_RUN_cqt_top))
handoff_row = $(1)|$(2)|$(3)|$(4)|$(HANDOFF_RUN_$(2))|$(5)
flat_setting = $(if $(filter summary.txt,$(1)),func+shift/slow+fast,$(word 1,$(subst _, ,$(1)))/$(corner_$(word 2,$(subst _, ,$(basename $(1))))))
clock_setting = func/$(if $(filter summary.txt,$(1)),slow+fast,$(corner_$(basename $(1))))
HANDOFF_ROWS := $(foreach level,$(HANDOFF_LEVELS), \
  $(call handoff_row,$(level).gds,$(level),GDS,-,$(BUILD)/$(level)/final.gds) \
  $(call handoff_row,$(level).lef,$(level),LEF,-,$(BUILD)/$(level)/final.odb) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(level)_$(corner).lib,$(level),Liberty,$(corner),$(BUILD)/$(level)/final.odb$(comma)$(call spef_of,$(level),$(corner)))) \
  $(call handoff_row,$(level).v,$(level),netlist,-,$(BUILD)/signoff/$(level)/layout/final.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(level)_$(corner).spef,$(level),SPEF,$(corner),$(call spef_of,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,$(level)_$(mode).sdc,$(level),SDC,$(mode),constraints/$(level)_$(mode).sdc))) \
  $(call handoff_row,cqt_top_flat.v,flat,netlist,-,$(BUILD)/signoff/cqt_top/layout/final.v$(comma)$(BUILD)/signoff/cqt_port/layout/final.v) \
  $(foreach report,$(HANDOFF_FLAT_REPORTS),$(call handoff_row,reports/flat/$(report),flat,timing,$(call flat_setting,$(report)),$(FLAT_OUT)/$(report))) \
  $(foreach report,$(HANDOFF_CLOCK_REPORTS),$(call handoff_row,reports/clock/$(report),flat,clock,$(call clock_setting,$(report)),$(CLOCK_OUT)/$(report)))
HANDOFF_FILES := $(foreach row,$(HANDOFF_ROWS),$(HANDOFF)/$(firstword $(subst |, ,$(row))))

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) FORCE
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	{ printf 'file\tlevel\tview\tcorner or mode\tcommit\trun\tmd5\tsource\n'; \
	for row in $(foreach row,$(HANDOFF_ROWS),'$(row)'); do \
	  IFS='|' read -r file level view setting run source <<< "$$row"; \
	  sum=$$(md5sum < $(HANDOFF)/$$file | cut -d' ' -f1) || exit 1; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$$file" "$$level" "$$view" "$$setting" "$$commit" "$$run" "$$sum" "$$source"; \
	done; } > $@.tmp
	@mv $@.tmp $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), runs $(HANDOFF_RUN_flat)"

handoff: $(HANDOFF)/manifest.tsv

# Bad inputs
# Each check of the hand-off must fail with its own line on a bad input.
define handoff_expect_fail
out=$$( $(2) 2>&1 ); code=$$?; line=$$(printf '%s\n' "$$out" | grep -m1 -E '$(3)'); \
if [ $$code -ne 0 ] && [ -n "$$line" ]; then echo "failed as it should, $(1): $$line"; \
else echo "NOT FAILED AS EXPECTED, $(1) (exit $$code):"; printf '%s\n' "$$out" | tail -5; status=1; fi;
endef

handoff_bad_sta = env HANDOFF_TOP=$(1) HANDOFF_NETLIST=$(2) HANDOFF_SDC=$(3) HANDOFF_LIBS="$(4)" \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/handoff_sta.tcl
handoff_flat_libs = $(call kit_libs,$(ALL_VT),SS) $(foreach macro,$(MACROS_cqt_top),$(KIT_LIB)/$(macro).lib)

handoff-bad-inputs: $(HANDOFF)/cqt_top.lef $(HANDOFF)/cqt_top.v $(HANDOFF)/cqt_port.v $(HANDOFF)/cqt_top_func.sdc
	@mkdir -p $(HANDOFF_WORK)/bad
	@cat $(HANDOFF)/cqt_port.v $(HANDOFF)/cqt_port.v > $(HANDOFF_WORK)/bad/twice.v
	@touch -d 2000-01-01 $(HANDOFF_WORK)/bad/old.rpt
	@status=0; \
	$(call handoff_expect_fail,flat netlist without the partition,\
	  $(call handoff_bad_sta,cqt_top,$(HANDOFF)/cqt_top.v,,$(handoff_flat_libs)),^Error: .*link of cqt_top) \
	$(call handoff_expect_fail,partition defined twice,( $(call modules_once,$(HANDOFF_WORK)/bad/twice.v) ),defines cqt_port more than once) \
	$(call handoff_expect_fail,top SDC read on the partition,\
	  $(call handoff_bad_sta,cqt_port,$(HANDOFF)/cqt_port.v,$(HANDOFF)/cqt_top_func.sdc,$(call kit_libs,$(ALL_VT),SS) $(call macro_libs_cqt_port,slow)),^Error: .*read of) \
	$(call handoff_expect_fail,SDC of the repository,( $(call sdc_sources,constraints/cqt_top_func.sdc) ),sources a file) \
	$(call handoff_expect_fail,SDC before the tree,( $(call sdc_resolved,constraints/cqt_top_func.sdc) ),no port delay against a register clock pin) \
	$(call handoff_expect_fail,mode SDC as a model's,( $(call sdc_undriven,$(HANDOFF)/cqt_top_func.sdc) ),keeps a driving cell) \
	$(call handoff_expect_fail,abstract with the notch blocked,\
	  env $(call openroad_env,cqt_top,handoff_views,slow) OUT_DIR=$(HANDOFF_WORK)/cqt_top HANDOFF_DATABASE=$(BUILD)/cqt_top/final.odb \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_VIEW=check_lef HANDOFF_TARGET=$(HANDOFF_WORK)/cqt_top_raw.lef \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/handoff_views.tcl,leaves the outline) \
	$(call handoff_expect_fail,sign-off of another database,\
	  ( $(call same_database,$(BUILD)/cqt_port/final.odb,$(BUILD)/signoff/cqt_top/layout/final.odb) ),another database) \
	$(call handoff_expect_fail,report older than the sign-off,( $(call newer_than_signoff,$(HANDOFF_WORK)/bad/old.rpt) ),is older than) \
	$(call handoff_expect_fail,report missing,( $(call newer_than_signoff,$(HANDOFF_WORK)/bad/none.rpt) ),is missing) \
	exit $$status
