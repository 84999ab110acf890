# Project checks beyond the sign-off command: flat timing, flat clock, shares and their bad inputs
.PHONY: checks flat-timing flat-clock shares reset-paths checks-bad-inputs

PORT_SIGNOFF ?= build/signoff/cqt_port
TOP_SIGNOFF  ?= build/signoff/cqt_top
CHECKS_OUT   ?= $(or $(BUILD),build)/checks
CHECK_KIT    ?= $(or $(KIT_LIB),$(FLOW_HOME)/platforms/asap7/lib/NLDM)
STA          ?= sta

# Liberty of one corner
# The SEQ libraries are read from patched copies, see the rule below.
check_libs = $(foreach vt,LVT RVT SLVT,\
  $(CHECK_KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(CHECK_KIT)/fakeregfile_128x64.lib $(CHECK_KIT)/fakeram7_64x256.lib
seq_libs = $(filter $(CHECKS_OUT)/liberty/%,$(call check_libs,$(1)))

# Clock gates in the SEQ Liberty
# The CLK to GCLK arc of every ICG cell carries 'when : "(ENA) + (!ENA * SE)"', so OpenSTA passes
# no clock through a gate whose ENA or SE is held at 1 (scan_en in shift mode), and the registers
# behind it go untimed. The copy drops that condition, as the sign-off's own timing does.
$(CHECKS_OUT)/liberty/%.lib: $(CHECK_KIT)/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@.tmp
	@gates=$$(grep -c 'cell (ICG' $<); opened=$$(diff $< $@.tmp | grep -c '^>'); \
	if [ $$gates -eq 0 ] || [ $$opened -ne $$gates ]; then \
	  echo "FAIL liberty: $$opened arcs opened for $$gates clock gates in $<"; rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@

# Flat design of both levels
FLAT_TOP      ?= cqt_top
FLAT_BLOCKS   ?= u_port0 u_port1 u_port2 u_port3
FLAT_NETLISTS ?= $(TOP_SIGNOFF)/layout/final.v $(PORT_SIGNOFF)/layout/final.v
FLAT_SDC      ?= func=constraints/cqt_top_func.sdc shift=constraints/cqt_top_shift.sdc
FLAT_SRAMS    ?= fakeram7_64x256
FLAT_REGFILES ?= fakeregfile_128x64

# Macro clock pins that flat-clock must find, at the top and in each partition copy.
# The top has eight single-clock SRAMs, and each partition eight register files with
# rclk and wclk.
FLAT_MACRO_PINS ?= top/sram=8 partition/regfile=16
flat_env = CHECK_TOP=$(FLAT_TOP) CHECK_BLOCKS="$(FLAT_BLOCKS)" CHECK_NETLISTS="$(FLAT_NETLISTS)" \
  CHECK_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef CHECK_BLOCK_SPEF=$(PORT_SIGNOFF)/parasitics/$(2).spef \
  CHECK_SDC="$(FLAT_SDC)" CHECK_SRAMS="$(FLAT_SRAMS)" CHECK_REGFILES="$(FLAT_REGFILES)" \
  CHECK_MACRO_PINS="$(FLAT_MACRO_PINS)" CHECK_LIBS="$(call check_libs,$(2))" \
  CHECK_MODE=$(1) CHECK_CORNER=$(2)

# One sta session: $(1) script, $(2) mode, $(3) corner, $(4) output folder, $(5) summary.
# A session that leaves no summary failed without a verdict.
define sta_session
env $(call flat_env,$(2),$(3)) CHECK_OUT=$(4) $(STA) -no_init -no_splash -threads $(THREADS) \
  -exit checks/$(1).tcl > $(4)/$(notdir $(basename $(5))).log 2>&1 || status=1; \
if [ -s $(5) ]; then cat $(5); else echo "FAIL $(1) $(2) $(3): no verdict, see $(4)/$(notdir $(basename $(5))).log"; status=1; fi;
endef

FLAT_OUT := $(CHECKS_OUT)/flat
CLOCK_OUT := $(CHECKS_OUT)/clock

flat-timing: $(call seq_libs,SS) $(call seq_libs,FF)
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.summary $(FLAT_OUT)/summary.txt
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,\
	  $(call sta_session,flat_timing,$(mode),$(corner),$(FLAT_OUT),$(FLAT_OUT)/$(mode)_$(corner).summary))) \
	cat $(foreach corner,SS FF,$(foreach mode,func shift,$(FLAT_OUT)/$(mode)_$(corner).summary)) \
	  > $(FLAT_OUT)/summary.txt 2>/dev/null; exit $$status

flat-clock: $(call seq_libs,SS) $(call seq_libs,FF)
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/*.summary $(CLOCK_OUT)/summary.txt
	@status=0; \
	$(foreach corner,SS FF,$(call sta_session,flat_clock,func,$(corner),$(CLOCK_OUT),$(CLOCK_OUT)/$(corner).summary)) \
	cat $(CLOCK_OUT)/SS.summary $(CLOCK_OUT)/FF.summary > $(CLOCK_OUT)/summary.txt 2>/dev/null; exit $$status

# Shares of the final databases
SHARES_OUT := $(CHECKS_OUT)/shares
shares:
	@mkdir -p $(SHARES_OUT)
	@CHECK_PORT_ODB=$(PORT_SIGNOFF)/layout/final.odb CHECK_TOP_ODB=$(TOP_SIGNOFF)/layout/final.odb \
	  CHECK_OUT=$(SHARES_OUT) python3 checks/shares.py

# Raw resets of the flat design, which must reach the reset synchronizers and nothing else
RESET_OUT      := $(CHECKS_OUT)/reset
RESET_NETLISTS ?= $(FLAT_NETLISTS)
reset_env = CHECK_TOP=$(FLAT_TOP) CHECK_NETLISTS="$(1)" CHECK_LIBS="$(call check_libs,SS)"

reset-paths: $(call seq_libs,SS)
	@mkdir -p $(RESET_OUT)
	@rm -f $(RESET_OUT)/reset_paths.summary
	@status=0; \
	env $(call reset_env,$(RESET_NETLISTS)) CHECK_OUT=$(RESET_OUT) $(STA) -no_init -no_splash -exit \
	  checks/reset_paths.tcl > $(RESET_OUT)/reset_paths.log 2>&1 || status=1; \
	if [ -s $(RESET_OUT)/reset_paths.summary ]; then cat $(RESET_OUT)/reset_paths.summary; \
	else echo "FAIL reset_paths: no verdict, see $(RESET_OUT)/reset_paths.log"; status=1; fi; exit $$status

# Every check runs, and any one that fails fails the target.
checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory flat-timing flat-clock shares reset-paths

# Bad inputs
# Each case must fail with its own line, and each control must pass, so that a check
# that fails for another reason (a crash, a missing file) is seen.
BAD_OUT := $(CHECKS_OUT)/bad
TINY := tests/cases/checks_flat
tiny_settings = CHECK_TOP=tiny_top CHECK_BLOCKS="u_port0 u_port1" \
  CHECK_NETLISTS="$(TINY)/tiny_top.v $(TINY)/tiny_port.v" CHECK_SPEF=$(TINY)/tiny_top.spef \
  CHECK_BLOCK_SPEF=$(TINY)/tiny_port.spef CHECK_SDC="func=$(TINY)/tiny_top.sdc shift=$(TINY)/tiny_top_shift.sdc" \
  CHECK_MACRO_PINS="top/sram=1 partition/regfile=2"

# $(1) case, $(2) pattern of the line that the failure must print, $(3) command
define expect_fail
out=$$($(3) 2>&1); code=$$?; line=$$(printf '%s\n' "$$out" | grep -m1 -E '$(2)'); \
if [ $$code -ne 0 ] && [ -n "$$line" ]; then echo "failed as it should, $(1): $$line"; \
else echo "NOT FAILED AS EXPECTED, $(1) (exit $$code):"; printf '%s\n' "$$out" | tail -5; status=1; fi;
endef

# $(1) control, $(2) command
define expect_pass
out=$$($(2) 2>&1); code=$$?; line=$$(printf '%s\n' "$$out" | grep -m1 -E '^PASS (flat_|shares:|reset_paths:)'); \
if [ $$code -eq 0 ] && [ -n "$$line" ]; then echo "passed as it should, $(1): $$line"; \
else echo "CONTROL FAILED, $(1) (exit $$code):"; printf '%s\n' "$$out" | tail -5; status=1; fi;
endef

kit_seq_libs = CHECK_LIBS="$(subst $(CHECKS_OUT)/liberty,$(CHECK_KIT),$(call check_libs,SS))"
tiny_sta = env $(call flat_env,func,SS) $(tiny_settings) CHECK_OUT=$(BAD_OUT)/$(1) $(2) \
  $(STA) -no_init -no_splash -threads 1 -exit checks/$(3).tcl
RESET_CASES := tests/cases/reset_paths
tiny_reset = env CHECK_TOP=reset_top CHECK_NETLISTS=$(RESET_CASES)/$(1).v CHECK_LIBS="$(call check_libs,SS)" \
  CHECK_OUT=$(BAD_OUT)/reset_$(1) $(STA) -no_init -no_splash -exit checks/reset_paths.tcl
tiny_shares = env CHECK_FACTS=tests/cases/checks_shares_$(1).json CHECK_OUT=$(BAD_OUT)/shares_$(1) python3 checks/shares.py

checks-bad-inputs: $(call seq_libs,SS)
	@mkdir -p $(BAD_OUT)
	@status=0; \
	$(call expect_pass,flat_timing control,$(call tiny_sta,timing_control,,flat_timing)) \
	$(call expect_pass,flat_timing shift control,$(call tiny_sta,timing_shift_control,CHECK_MODE=shift,flat_timing)) \
	$(call expect_fail,flat_timing shift with the kit's clock gates,register clock pins without both clock edges,\
	  $(call tiny_sta,timing_kit_gates,CHECK_MODE=shift $(kit_seq_libs),flat_timing)) \
	$(call expect_fail,flat_timing late partition clock,hold through the partition inputs -,\
	  $(call tiny_sta,timing_late,CHECK_SPEF=$(TINY)/tiny_top_late_clock.spef,flat_timing)) \
	$(call expect_fail,flat_timing partition netlist left out,link of tiny_top,\
	  $(call tiny_sta,timing_unlinked,CHECK_NETLISTS=$(TINY)/tiny_top.v,flat_timing)) \
	$(call expect_fail,flat_timing u_port1 parasitics left out,unannotated drivers. first,\
	  $(call tiny_sta,timing_unannotated,CHECK_BLOCKS=u_port0,flat_timing)) \
	$(call expect_pass,flat_clock control,$(call tiny_sta,clock_control,,flat_clock)) \
	$(call expect_fail,flat_clock late partition clock skew,skew [0-9.]+ ps over 100,\
	  $(call tiny_sta,clock_late,CHECK_SPEF=$(TINY)/tiny_top_late_clock.spef,flat_clock)) \
	$(call expect_fail,flat_clock late partition clock insertion,insertion [0-9.]+ ps at .* over 595,\
	  $(call tiny_sta,clock_late,CHECK_SPEF=$(TINY)/tiny_top_late_clock.spef,flat_clock)) \
	$(call expect_fail,flat_clock late ring_clk insertion,ring_clk insertion [0-9.]+ ps at ring_reg/CLK over 595,\
	  $(call tiny_sta,clock_late_ring,CHECK_NETLISTS="$(TINY)/tiny_top_late_ring.v $(TINY)/tiny_port.v" \
	    CHECK_SPEF=$(TINY)/tiny_top_late_ring.spef CHECK_SDC="func=$(TINY)/tiny_top_late_ring.sdc",flat_clock)) \
	$(call expect_fail,flat_clock late register-file read clock,skew [0-9.]+ ps over 100. from .* to u_port[01]/queue_ram/rclk,\
	  $(call tiny_sta,clock_late_rclk,CHECK_BLOCK_SPEF=$(TINY)/tiny_port_late_rclk.spef,flat_clock)) \
	$(call expect_fail,flat_clock register files left out,0 of 2 register-file clock pins found in u_port0,\
	  $(call tiny_sta,clock_no_regfile,CHECK_NETLISTS="$(TINY)/tiny_top.v $(TINY)/tiny_port_no_regfile.v",flat_clock)) \
	$(call expect_pass,shares control,$(call tiny_shares,good)) \
	$(call expect_fail,shares hold buffers at 12%,^FAIL  hold/cqt_port: 12.0%,$(call tiny_shares,bad)) \
	$(call expect_fail,shares SLVT at 40%,^FAIL  slvt/cqt_port,$(call tiny_shares,bad)) \
	$(call expect_fail,shares utilization at 64%,^FAIL  utilization/cqt_port,$(call tiny_shares,bad)) \
	$(call expect_fail,shares channel of 15 um,^FAIL  channel/u_port1-u_port2,$(call tiny_shares,bad)) \
	$(call expect_pass,reset_paths control,$(call tiny_reset,good)) \
	$(call expect_fail,reset_paths synchronizer to a port,^FAIL reset_paths: raw reset reaches 1 output ports,$(call tiny_reset,bad_output)) \
	$(call expect_fail,reset_paths raw reset to a register,^FAIL reset_paths: raw reset reaches 1 endpoints around,$(call tiny_reset,bad_register)) \
	exit $$status
