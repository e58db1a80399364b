# ===========================================================================
# case.mk : the top's feed points against its supply grid
# ===========================================================================

TEST_CASES += feed-points

feed_points_case_inputs = $(ROOT)/tests/cases/feed-points
feed_points_case_work   = $(TEST_DIR)/feed-points
feed_points_case_script = $(PYTHON) $(ROOT)/scripts/feed_points.py

# $(call feed_points_case_check,DEF,TOML)
feed_points_case_check = $(feed_points_case_script) $(feed_points_case_inputs)/$(1) \
  --check $(feed_points_case_inputs)/$(2)

# $(call feed_points_case_write,TOML): the lists of a copy of TOML written
# again from layout.def
feed_points_case_write = rm -rf $(feed_points_case_work)/$(basename $(1)) && \
  mkdir -p $(feed_points_case_work)/$(basename $(1)) && \
  cp $(feed_points_case_inputs)/$(1) $(feed_points_case_work)/$(basename $(1))/$(1) && \
  $(feed_points_case_script) $(feed_points_case_inputs)/layout.def \
    --write $(feed_points_case_work)/$(basename $(1))/$(1)

# The copy of moved.toml, written again, must pass and read as good.toml
# below the banner
feed_points_case_rewritten = $(call feed_points_case_write,moved.toml) && \
  $(feed_points_case_script) $(feed_points_case_inputs)/layout.def \
    --check $(feed_points_case_work)/moved/moved.toml && \
  tail -n +4 $(feed_points_case_inputs)/good.toml > $(feed_points_case_work)/moved/expected.toml && \
  tail -n +4 $(feed_points_case_work)/moved/moved.toml | cmp - $(feed_points_case_work)/moved/expected.toml

.PHONY: test-feed-points
test-feed-points:
	@$(call expect_pass,feed-points,$(call feed_points_case_check,layout.def,good.toml))
	@$(call expect_pass,feed-points-reordered,$(call feed_points_case_check,layout.def,reordered.toml))
	@$(call expect_pass,feed-points-write,$(feed_points_case_rewritten))

# VDD point at 17.306 um where the strap is at 17.296 um
	@$(call expect_fail,feed-points-moved,$(call feed_points_case_check,layout.def,moved.toml),^FAIL feed_points: sources.VDD differs from the layout at \["M7"$(comma) 17.296$(comma) 60.0\]$(comma) which only the layout has \(6 listed$(comma) 6 in the layout$(comma) 1 only listed$(comma) 1 only in the layout\))
# VSS list without its point at 33.808, 60.0
	@$(call expect_fail,feed-points-missing,$(call feed_points_case_check,layout.def,missing.toml),^FAIL feed_points: sources.VSS differs from the layout at \["M7"$(comma) 33.808$(comma) 60.0\]$(comma) which only the layout has \(5 listed$(comma) 6 in the layout$(comma) 0 only listed$(comma) 1 only in the layout\))
# VDD point at 100 um, above the end of its strap at 97.849 um
	@$(call expect_fail,feed-points-extra,$(call feed_points_case_check,layout.def,extra.toml),^FAIL feed_points: sources.VDD differs from the layout at \["M7"$(comma) 6.288$(comma) 100.0\]$(comma) which only the list has \(7 listed$(comma) 6 in the layout$(comma) 1 only listed$(comma) 0 only in the layout\))
# Configuration without the VSS list
	@$(call expect_fail,feed-points-no-vss-list,$(call feed_points_case_check,layout.def,no_vss.toml),^FAIL feed_points: .*no_vss.toml has no sources.VSS list)
# Configuration whose sources stand in another table than [power]
	@$(call expect_fail,feed-points-no-power,$(call feed_points_case_check,layout.def,no_power.toml),^FAIL feed_points: .*no_power.toml has no \[power\] sources)
# Empty VSS list
	@$(call expect_fail,feed-points-empty,$(call feed_points_case_check,layout.def,empty.toml),^FAIL feed_points: sources.VSS in .*empty.toml is empty)
# VDD list with a comma left out between two points
	@$(call expect_fail,feed-points-unparsable,$(call feed_points_case_check,layout.def,unparsable.toml),^FAIL feed_points: .*unparsable.toml cannot be read: .*line 11)
# VSS point listed twice
	@$(call expect_fail,feed-points-duplicate,$(call feed_points_case_check,layout.def,duplicate.toml),^FAIL feed_points: sources.VSS in .*duplicate.toml lists \["M7"$(comma) 22.800$(comma) 20.0\] twice)
# VDD point without its y
	@$(call expect_fail,feed-points-short-point,$(call feed_points_case_check,layout.def,short_point.toml),^FAIL feed_points: entry 6 of sources.VDD in .*short_point.toml is not \[layer$(comma) x$(comma) y\])
# Lists without the markers that the write step needs
	@$(call expect_fail,feed-points-no-markers,$(call feed_points_case_check,layout.def,no_markers.toml),^FAIL feed_points: .*no_markers.toml must hold one .# begin feed points. line)
# Supply grid whose straps stop at M6
	@$(call expect_fail,feed-points-no-m7,$(call feed_points_case_check,no_m7.def,good.toml),^FAIL feed_points: .*no_m7.def has no M7 stripes of VDD)
# Supply grid without the VSS net
	@$(call expect_fail,feed-points-no-vss-net,$(call feed_points_case_check,no_vss.def,good.toml),^FAIL feed_points: .*no_vss.def has no special net VSS)
# Layout that does not exist
	@$(call expect_fail,feed-points-no-layout,$(call feed_points_case_check,absent.def,good.toml),^FAIL feed_points: .*absent.def does not exist)
# Write step on lists without their markers
	@$(call expect_fail,feed-points-write-no-markers,$(call feed_points_case_write,no_markers.toml),^FAIL feed_points: .*no_markers.toml must hold one .# begin feed points. line)
