# ===========================================================================
# case.mk : reserved M6 tracks of a routed slice
# ===========================================================================

TEST_CASES += reserved-tracks

reserved_tracks_inputs = $(ROOT)/tests/cases/reserved-tracks
reserved_tracks_check  = $(PYTHON) $(ROOT)/flow/scripts/route_check_reserved.py --tech-lef $(KIT_TECH_LEF) \
                         --layer M6 --every 3 --report $(TEST_DIR)/reserved-tracks/reserved.rpt --def

.PHONY: test-reserved-tracks
test-reserved-tracks:
	@mkdir -p $(TEST_DIR)/reserved-tracks
	@$(call expect_pass,reserved-tracks,$(reserved_tracks_check) $(reserved_tracks_inputs)/routed.def)

# Signal wire along the reserved track at y = 2.064 um
	@$(call expect_fail,reserved-tracks-wire,$(reserved_tracks_check) $(reserved_tracks_inputs)/wire.def,u_filter.pass +wire +at \(2.004$(comma) 2.064\) um$(comma) track 2.064 um)
# Signal wire at y = 2.030 um, closer to the track than width and spacing allow
	@$(call expect_fail,reserved-tracks-near-wire,$(reserved_tracks_check) $(reserved_tracks_inputs)/near_wire.def,u_filter.pass +wire +at \(2.004$(comma) 2.030\) um$(comma) track 2.064 um)
# VIA56 dropped on the reserved track
	@$(call expect_fail,reserved-tracks-via,$(reserved_tracks_check) $(reserved_tracks_inputs)/via.def,u_filter.type_low +via VIA56 +at \(3.000$(comma) 2.064\))
# Patch that reaches 112 nm up from its free track
	@$(call expect_fail,reserved-tracks-patch,$(reserved_tracks_check) $(reserved_tracks_inputs)/patch.def,u_filter.pass +patch .* track 2.064 um)
# Via of the DEF itself, 200 nm tall on M6
	@$(call expect_fail,reserved-tracks-def-via,$(reserved_tracks_check) $(reserved_tracks_inputs)/def_via.def,u_filter.type_low +via khe_via56_wide .* track 1.872 um)
# Track patterns with no track left out
	@$(call expect_fail,reserved-tracks-all-tracks,$(reserved_tracks_check) $(reserved_tracks_inputs)/all_tracks.def,3 track patterns on M6$(comma) expected 2)
# DEF without a NETS section
	@$(call expect_fail,reserved-tracks-no-nets,$(reserved_tracks_check) $(reserved_tracks_inputs)/no_nets.def,no NETS section)
# Nets without routing, so no M6 shape is checked
	@$(call expect_fail,reserved-tracks-unrouted,$(reserved_tracks_check) $(reserved_tracks_inputs)/unrouted.def,0 signal shapes checked)
