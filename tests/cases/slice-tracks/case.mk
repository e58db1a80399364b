# ===========================================================================
# case.mk : free and used M6 tracks over each block
# ===========================================================================

TEST_CASES += slice-tracks

slice_tracks_inputs = $(ROOT)/tests/cases/slice-tracks
slice_tracks_report = $(TEST_DIR)/slice-tracks/tracks.rpt
slice_tracks_check  = $(PYTHON) $(ROOT)/scripts/slice_tracks.py --tech-lef $(KIT_TECH_LEF) \
                      --lef $(slice_tracks_inputs)/block.lef --master block --report $(slice_tracks_report)
slice_tracks_grid   = --grid $(slice_tracks_inputs)/reserved.txt

# Each block has 60 M6 tracks and 20 reserved. The straps close 4 reserved
# tracks, and the 0.080 um pin another 2 under the wide spacing rule, so 14
# stay free. The bus takes a free track over both blocks and the wire at
# 1.552 um one more over block a; the wire at 2.128 um runs beside a strap
# of block b, the wire at 2.576 um only reaches its pin, and the one at
# 2.010 um is off the track grid.
.PHONY: test-slice-tracks
test-slice-tracks:
	@mkdir -p $(TEST_DIR)/slice-tracks
	@$(call expect_pass,slice-tracks,$(slice_tracks_check) $(slice_tracks_grid) --def $(slice_tracks_inputs)/routed.def && \
	  grep -Eq '^u_block_a +N +1.000 +0.640 +60 +20 +14 +14 +2 +0 +0 +1 +4 +2 +0$$' $(slice_tracks_report) && \
	  grep -Eq '^u_block_b +FN +6.000 +0.640 +60 +20 +14 +14 +1 +1 +1 +0 +4 +2 +0$$' $(slice_tracks_report) && \
	  grep -Eq '^total +120 +40 +28 +28 +3 +1 +1 +1 +8 +4 +0$$' $(slice_tracks_report))
# A third block above block b, counted without the reserved grid
	@$(call expect_pass,slice-tracks-stacked,$(slice_tracks_check) --def $(slice_tracks_inputs)/stacked.def && \
	  grep -Eq '^u_block_c +FN +6.000 +5.120 +60 +14 +0 +0 +0 +0$$' $(slice_tracks_report) && \
	  grep -Eq '^total +180 +42 +3 +1 +1 +1$$' $(slice_tracks_report))

# No instance of the block
	@$(call expect_fail,slice-tracks-no-instance,$(slice_tracks_check) --def $(slice_tracks_inputs)/no_instance.def,no placed instance of block)
# M6 track pattern left out
	@$(call expect_fail,slice-tracks-no-tracks,$(slice_tracks_check) --def $(slice_tracks_inputs)/no_tracks.def,no Y tracks for M6)
# NETS section renamed
	@$(call expect_fail,slice-tracks-no-nets,$(slice_tracks_check) --def $(slice_tracks_inputs)/no_nets.def,no NETS section)
# Placement with a unit in its coordinate
	@$(call expect_fail,slice-tracks-bad-place,$(slice_tracks_check) --def $(slice_tracks_inputs)/bad_place.def,cannot parse .*could not convert)
# DEF that does not exist
	@$(call expect_fail,slice-tracks-missing,$(slice_tracks_check) --def $(slice_tracks_inputs)/missing.def,cannot read the DEF)
# Block a turned E
	@$(call expect_fail,slice-tracks-turned,$(slice_tracks_check) --def $(slice_tracks_inputs)/turned.def,instance u_block_a turned E)
# Block a flipped S, which puts its reserved grid between the DEF's tracks
	@$(call expect_fail,slice-tracks-flipped,$(slice_tracks_check) $(slice_tracks_grid) --def $(slice_tracks_inputs)/flipped.def,no M6 track of the DEF lies on the reserved grid of u_block_a)
# Abstract without an M6 shape
	@$(call expect_fail,slice-tracks-no-shapes,$(PYTHON) $(ROOT)/scripts/slice_tracks.py --tech-lef $(KIT_TECH_LEF) \
	  --lef $(ROOT)/tests/cases/region-tracks/block.lef --master block --report $(slice_tracks_report) \
	  --def $(slice_tracks_inputs)/routed.def,no M6 shape in the abstract of block)
