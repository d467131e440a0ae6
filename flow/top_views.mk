# Top Liberty views against the top's own timing, at the slow and fast corners

ifndef H_TOP
$(error include flow/handoff.mk ahead of flow/top_views.mk)
endif

TOP_VIEWS_CORNERS := slow fast
TOP_VIEWS_WORK ?= $(HANDOFF_WORK)/top_views
TOP_VIEWS_REPORT ?= $(BUILD)/reports/tsc_top_views.txt

# the top's views, netlist and parasitics, and the slice's for flat timing
TOP_VIEWS ?= $(H_TOP)
TOP_VIEWS_SLICE ?= $(H_SLICE)

# Both sides are read at table points of the views (slews of 0 and 20 ps)
# and at the specification's output load, so a difference is the view's own.
TOP_VIEWS_SLEWS_PS ?= 0 20
TOP_VIEWS_LOAD_FF ?= 5
TOP_VIEWS_MARGIN_PS ?= 2

# The top's own timing is flat, the slices by their netlists and
# parasitics as sign-off times them. TOP_VIEWS_SESSION=abstract reads the
# slices through their Liberty instead, as the views were written.
TOP_VIEWS_SESSION ?= flat

TOP_VIEWS_SCRIPTS := $(HANDOFF_SCRIPTS)/compare_top_views.tcl $(HANDOFF_SCRIPTS)/check_common.tcl

.PHONY: top-views-compare top-views-compare-test

$(TOP_VIEWS_WORK)/tsc_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

top_views_flat = COMPARE_LIBS="$(call view_libs,$(1))" COMPARE_NETLISTS="$(TOP_VIEWS_SLICE)/tsc_slice.v $(TOP_VIEWS)/tsc_top.v" \
  COMPARE_BLOCK_SPEF=$(TOP_VIEWS_SLICE)/tsc_slice.spef
top_views_abstract = COMPARE_LIBS="$(call view_libs,$(1)) $(TOP_VIEWS_SLICE)/tsc_slice_$(1).lib" \
  COMPARE_NETLISTS=$(TOP_VIEWS)/tsc_top.v

# one corner a session
$(TOP_VIEWS_WORK)/top_%.txt: $(TOP_VIEWS)/tsc_top.v $(TOP_VIEWS)/tsc_top.spef $(TOP_VIEWS_SLICE)/tsc_slice.v \
    $(TOP_VIEWS_SLICE)/tsc_slice.spef $(TOP_VIEWS_SLICE)/tsc_slice_%.lib $(TOP_VIEWS_WORK)/tsc_top_views.sdc $(TOP_VIEWS_SCRIPTS)
	@echo "compare: the top's own timing, $* corner, $(TOP_VIEWS_SESSION)"
	@$(call top_views_$(TOP_VIEWS_SESSION),$*) COMPARE_CORNER=$* COMPARE_TOP=tsc_top COMPARE_BLOCK=tsc_slice \
	  COMPARE_BLOCK_COPIES=8 COMPARE_SDC=$(TOP_VIEWS_WORK)/tsc_top_views.sdc COMPARE_SPEF=$(TOP_VIEWS)/tsc_top.spef \
	  COMPARE_SLEWS_PS="$(TOP_VIEWS_SLEWS_PS)" COMPARE_LOAD_FF=$(TOP_VIEWS_LOAD_FF) COMPARE_OUT=$@.new \
	  $(HANDOFF_PNR) $(HANDOFF_SCRIPTS)/compare_top_views.tcl > $(@:.txt=.log) 2>&1 \
	  || { grep -E '^(check|compare|Error)' $(@:.txt=.log) | tail -10; exit 1; }
	@grep -E '^check: +(setup|hold|output_m..):' $(@:.txt=.log)
	@mv $@.new $@

# $(call top_views_judge,TABLES,VIEWS,CORNERS,REPORT)
top_views_judge = COMPARE_TABLES=$(1) COMPARE_VIEWS=$(2) COMPARE_TOP=tsc_top COMPARE_CORNERS="$(3)" \
  COMPARE_MARGIN_PS=$(TOP_VIEWS_MARGIN_PS) COMPARE_REPORT=$(4) COMPARE_SESSION=$(TOP_VIEWS_SESSION) \
  tclsh $(HANDOFF_SCRIPTS)/judge_top_views.tcl

top-views-compare: $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_WORK)/top_$(corner).txt $(TOP_VIEWS)/tsc_top_$(corner).lib) \
    $(HANDOFF_SCRIPTS)/judge_top_views.tcl
	@mkdir -p $(dir $(TOP_VIEWS_REPORT))
	@$(call top_views_judge,$(TOP_VIEWS_WORK),$(TOP_VIEWS),$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_REPORT))

# The comparison must fail on a fast view whose hold checks were all
# lowered by 20 ps, which asks the driver of each input for too little hold.
TOP_VIEWS_BAD := $(TOP_VIEWS_WORK)/bad
$(TOP_VIEWS_BAD)/tsc_top_fast.lib: $(TOP_VIEWS)/tsc_top_fast.lib
	@mkdir -p $(@D)
	awk '/timing_type/ {hold = ($$0 ~ /hold_rising/)} \
	  hold && /"[-0-9.,]+"/ {match($$0, /"[-0-9.,]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	    body = ""; for (index_ = 1; index_ <= count; index_++) body = body (index_ > 1 ? "," : "") (value[index_] - 20); \
	    $$0 = substr($$0, 1, RSTART) body substr($$0, RSTART + RLENGTH - 1)} 1' $< > $@

top-views-compare-test: $(TOP_VIEWS_BAD)/tsc_top_fast.lib $(TOP_VIEWS_WORK)/top_fast.txt $(HANDOFF_SCRIPTS)/judge_top_views.tcl
	@echo "compare: a top view with its hold checks lowered must fail"
	@if $(call top_views_judge,$(TOP_VIEWS_WORK),$(TOP_VIEWS_BAD),fast,$(TOP_VIEWS_BAD)/report.txt) > $(TOP_VIEWS_BAD)/judge.log 2>&1; then \
	  echo "compare: FAIL, the comparison passed lowered hold checks (see $(TOP_VIEWS_BAD)/judge.log)"; exit 1; \
	fi
	@grep -E 'FAIL fast hold: .* optimistic beyond' $(TOP_VIEWS_BAD)/judge.log \
	  || { echo "compare: FAIL, the comparison failed for another reason (see $(TOP_VIEWS_BAD)/judge.log)"; exit 1; }
	@echo "compare: ok, the comparison failed on the lowered hold checks"
