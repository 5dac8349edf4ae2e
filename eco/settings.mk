# ECO 1 settings

# Copy of the design with the patch applied
export ECO1_DIR = build/eco1

# Margin below each pin's slew and capacitance limit that the ECO repairs to. 1.0 ended 0.9 ps under the
# 320 ps slew limit at SS, and a rebuild on another machine ended 0.2 ps under it.
export ECO1_SLEW_MARGIN_PCT = 5
export ECO1_CAP_MARGIN_PCT = 10

# Free sites for the new cells: after legalization each new cell moves to the nearest free site within the
# window (nm, in x and in y; 0 keeps the legalizer's places as in eco1-2 and eco1-3) where no M1 or M2 wire or
# via of a net outside the touched list comes within the margin (nm) of its outline. In eco1-2 the router
# moved 32 such nets near the new cells to reach their pins.
export ECO1_SITE_WINDOW = 5000
export ECO1_SITE_MARGIN = 25

# Router passes of each route attempt. In eco1-3 the markers that the held wires leave settled within eight
# passes.
export ECO1_ROUTE_PASSES = 10

# Route attempts of the ECO stage: each frees the held nets in the markers of the one before
export ECO1_ROUTE_ATTEMPTS = 5

# Check rounds of the restore step: each gives the restored nets in new design rule markers their routed wires.
# On signoff-11's route the fourth round found no new marker (10, 1, 1 and 0 nets given back).
export ECO1_RESTORE_ATTEMPTS = 8

# Route of the ECO stage: stock, the router on the whole database (eco1-2), or held, the touched nets alone with
# every other net held as fixed shapes and checked after each attempt (eco1-3, which missed the goal with more
# nets than stock and did not end clean)
export ECO1_ROUTE = stock
