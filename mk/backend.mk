# ===========================================================================
# backend.mk : clock tree, routing, final layout and sign-off of a level
# ===========================================================================

CTS_SCRIPTS   = $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl stage_report.tcl route_repair.tcl vt_cap.tcl) \
                $(LAYOUT_TOOL_FILES)
ROUTE_SCRIPTS = $(addprefix flow/scripts/,route_grt_pre.tcl route_grt_post.tcl route_drt_pre.tcl route_eco.tcl route_repair.tcl stage_report.tcl \
                  final_extract.tcl flow_utils.tcl \
                  vt_cap.tcl route_check_reserved.py) $(LAYOUT_TOOL_FILES)
FINAL_SCRIPTS = $(addprefix flow/scripts/,final_post.tcl final_extract.tcl final_abstract.tcl stage_report.tcl \
                  route_check_reserved.py open_reserved_tracks.py picture.tcl)

# ---------------------------------------------------------------------------
# Level rules
# ---------------------------------------------------------------------------

# $(1) level name. Each stage starts from the database of the stage before
# it; a change of its own scripts removes its first database, and a change
# of the settings reruns the flow from the floorplan.
define backend_rules

$(1)_LOGS    := $$($(1)_DIR)/orfs/logs/asap7/$(1)/base
$(1)_SIGNOFF := $$($(1)_DIR)/signoff

.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-signoff

$$($(1)_DIR)/stamps/cts: $$(CTS_SCRIPTS)
	mkdir -p $$(dir $$@)
	rm -f $$($(1)_RESULTS)/4_1_cts.odb
	touch $$@

$$($(1)_DIR)/stamps/route: $$(ROUTE_SCRIPTS)
	mkdir -p $$(dir $$@)
	rm -f $$($(1)_RESULTS)/5_1_grt.odb
	touch $$@

$$($(1)_DIR)/stamps/final: $$(FINAL_SCRIPTS)
	mkdir -p $$(dir $$@)
	rm -f $$($(1)_LOGS)/6_report.log
	touch $$@

$(1)-cts: $(1)-synth $$($(1)_DIR)/stamps/floorplan $$($(1)_DIR)/stamps/place $$($(1)_DIR)/stamps/cts
	$$($(1)_FLOW) cts
	$$(call stage_def,$$($(1)_RESULTS)/4_cts)

$(1)-route: $(1)-cts $$($(1)_DIR)/stamps/route
	$$($(1)_FLOW) route
	$$(call stage_def,$$($(1)_RESULTS)/5_1_grt)
	$$(call stage_def,$$($(1)_RESULTS)/5_route)
	$$(call reserved_check,$(1),5_route)

# The final stage also writes the hand-off views from the routed database.
# They are written beside the standing views and replace them only where
# the content changed, so that a parent rebuilds only for a new view.
$(1)-final: $(1)-route $$($(1)_DIR)/stamps/final
	$$($(1)_FLOW) $$($(1)_LOGS)/6_report.log $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.sdc
	$$(call gds_merge,$(1))
	$$(call reserved_check,$(1),6_final)
	$$(PYTHON) scripts/vt_share.py $$($(1)_RESULTS)/6_final.def | tee $$($(1)_REPORTS)/6_final_vt_share.rpt
	rm -rf $$($(1)_DIR)/abstract.new
	mkdir -p $$($(1)_DIR)/abstract.new $$($(1)_DIR)/abstract
	$$(foreach corner,slow fast typ,\
	  ABSTRACT_CORNER=$$(corner) ABSTRACT_DESIGN=$(1) ABSTRACT_OUT=$$($(1)_DIR)/abstract.new \
	  ABSTRACT_ODB=$$($(1)_RESULTS)/6_final.odb ABSTRACT_SPEF=$$($(1)_RESULTS)/6_final.spef \
	  ABSTRACT_SDC=$$($(1)_SDC) SCAN_CONTROLS_FREE=1 \
	  ABSTRACT_RESERVED_LAYER=$$($(1)_RESERVED_LAYER) \
	  ABSTRACT_LIBS="$$(KIT_$$(call uppercase,$$(corner))_LIB_FILES) $$(foreach block,$$($(1)_BLOCKS),$$(call block_view,$$(block),_$$(corner).lib))" \
	  $$(MAKE) --no-print-directory layout-final-abstract &&) true
	$$(if $$($(1)_RESERVED_LAYER),$$(PYTHON) flow/scripts/open_reserved_tracks.py \
	  --lef $$($(1)_DIR)/abstract.new/$(1)_occupied.lef --grid $$($(1)_DIR)/abstract.new/$(1)_reserved.txt \
	  --out $$($(1)_DIR)/abstract.new/$(1).lef,cp $$($(1)_DIR)/abstract.new/$(1)_occupied.lef $$($(1)_DIR)/abstract.new/$(1).lef)
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef $$($(1)_RESULTS)/6_final.gds $$($(1)_DIR)/abstract.new/
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_DIR)/abstract.new/$(1).sdc
	for file in $$($(1)_DIR)/abstract.new/*; do \
	  cmp -s $$$$file $$($(1)_DIR)/abstract/$$$${file##*/} || cp $$$$file $$($(1)_DIR)/abstract/; \
	done
	rm -rf $$($(1)_DIR)/abstract.new
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_RESULTS)/6_final.def \
	  PICTURE_PNG=$$($(1)_DIR)/$(1)_routed.png PICTURE_HIDDEN_LAYERS="M1" \
	  PICTURE_LEFS="$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$(KIT_MACRO_LEFS) $$($(1)_PICTURE_LEFS)" \
	  openroad -no_init -exit $$(ROOT)/flow/scripts/picture.tcl > $$($(1)_DIR)/picture_routed.log 2>&1
	cat $$($(1)_REPORTS)/stage_summary.rpt

# One whole sign-off at a time on the machine, since a run can take most
# of its memory
$(1)-signoff: $(1)-final
	mkdir -p $$($(1)_SIGNOFF)
	flock $$(BUILD)/signoff.lock \
	  signoff run signoff/$(1).toml -j $$(NUM_CORES) --record --out $$($(1)_SIGNOFF) \
	  > $$($(1)_DIR)/signoff.log 2>&1; status=$$$$?; tail -n 40 $$($(1)_DIR)/signoff.log; exit $$$$status

endef

# $(call reserved_check,LEVEL,STAGE): reserved tracks of a level that keeps
# some free for its parent
reserved_check = $(if $($(1)_RESERVED_LAYER),$(PYTHON) flow/scripts/route_check_reserved.py \
  --def $($(1)_RESULTS)/$(2).def --tech-lef $(KIT_TECH_LEF) --layer $($(1)_RESERVED_LAYER) --every 3 \
  --report $($(1)_REPORTS)/$(2)_reserved.rpt,true)

# $(call gds_merge,LEVEL): the level's GDS, merged again only when the
# content of its final DEF, of a layout merged into it or of the kit set-up
# changed. The stock flow merges on every call and stamps each GDS with the
# time, so a sign-off run would no longer match a GDS merged after it.
define gds_merge
	@files="$$($($(1)_FLOW) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: //p')"; \
	test -n "$$files" || { echo "$(1): no layouts to merge"; exit 1; }; \
	digest=$$(cat $($(1)_RESULTS)/6_final.def $$files $(KIT_DIR)/inputs.sha256 | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $($(1)_RESULTS)/6_final.gds ] && [ "$$(cat $($(1)_DIR)/stamps/gds 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(1): final DEF and merged layouts unchanged, GDS kept"; \
	else \
	  rm -f $($(1)_DIR)/stamps/gds && $($(1)_FLOW) do-gds && echo $$digest > $($(1)_DIR)/stamps/gds; \
	fi
endef

# $(call stage_def,STEM): DEF beside a stage's database, once for each database
stage_def = test $(1).def -nt $(1).odb || DEF_ODB=$(1).odb DEF_OUT=$(1).def $(MAKE) --no-print-directory layout-def

.PHONY: layout-final-abstract
layout-final-abstract: export FLOW_SCRIPTS = $(ROOT)/flow/scripts
layout-final-abstract: export PLATFORM_DIR = $(KIT_PLATFORM_DIR)
layout-final-abstract: export RESERVED_TRACK_LAYER = $(ABSTRACT_RESERVED_LAYER)
layout-final-abstract:
	$(call layout_script,$(ROOT)/flow/scripts/final_abstract.tcl,$(ABSTRACT_OUT)/$(ABSTRACT_CORNER).log)

$(eval $(call backend_rules,khe_slice))
$(eval $(call backend_rules,khe_top))
