# ===========================================================================
# feed_points.mk : the top's supply feed points against its layout
# ===========================================================================

FEED_POINTS_CONFIG = signoff/khe_top.toml
FEED_POINTS_LAYOUT = $(khe_top_RESULTS)/6_final.def

.PHONY: khe_top-feed-points khe_top-feed-points-write

# The routed top is read as it stands; neither target builds it
khe_top-feed-points: $(FEED_POINTS_LAYOUT)
	$(PYTHON) scripts/feed_points.py $< --check $(FEED_POINTS_CONFIG) \
	  --write-hint "make khe_top-feed-points-write"

khe_top-feed-points-write: $(FEED_POINTS_LAYOUT)
	$(PYTHON) scripts/feed_points.py $< --write $(FEED_POINTS_CONFIG)
