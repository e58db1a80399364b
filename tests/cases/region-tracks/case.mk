# ===========================================================================
# case.mk : drawn track use in the spine
# ===========================================================================

TEST_CASES += region-tracks

region_tracks_inputs = $(ROOT)/tests/cases/region-tracks
region_tracks_report = $(TEST_DIR)/region-tracks/tracks.rpt
region_tracks_check  = $(PYTHON) $(ROOT)/scripts/region_tracks.py --tech-lef $(KIT_TECH_LEF) \
                       --spine block $(region_tracks_inputs)/block.lef --layers M4 M5 --step 1 \
                       --adjustment M4 0.1 --adjustment M5 0.1 --report $(region_tracks_report) --def

# The strap at x = 12.06 um closes 3 of the 208 M5 tracks between the
# blocks, and the three M5 wires cross 18 of the 10 cut lines
.PHONY: test-region-tracks
test-region-tracks:
	@mkdir -p $(TEST_DIR)/region-tracks
	@$(call expect_pass,region-tracks,$(region_tracks_check) $(region_tracks_inputs)/routed.def && \
	  grep -Eq '^M5 +vertical +208 +205.0 +170.0 +1.8 +3 +3 +0.9 +18$$' $(region_tracks_report))

# NETS section renamed
	@$(call expect_fail,region-tracks-no-nets,$(region_tracks_check) $(region_tracks_inputs)/no_nets.def,no NETS section)
# Gcell grid left out, so the router's capacity cannot be counted
	@$(call expect_fail,region-tracks-no-gcells,$(region_tracks_check) $(region_tracks_inputs)/no_gcells.def,no GCELLGRID lines)
# East block turned R90
	@$(call expect_fail,region-tracks-turned,$(region_tracks_check) $(region_tracks_inputs)/turned.def,instance of block turned R90)
# M5 track pattern left out
	@$(call expect_fail,region-tracks-no-tracks,$(region_tracks_check) $(region_tracks_inputs)/no_tracks.def,no X tracks for M5)
