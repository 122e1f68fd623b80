# ==============================================================================
# ext10_settings.mk : ten-direction derivative settings
# ==============================================================================

include flow/lp_settings.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline at 53% from the first routed run, derived in the specification
CORE_SIZE         := 2600
DIE_SIZE          := 3342

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
LONE_STRIP        := upper
# Rows of strips leave north-south wires only the spine and the east margin,
# and eleven slices with twenty extents overflow release 2.0's 120 and 20 um.
SPINE_WIDTH       := 180
EAST_MARGIN       := 60

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# Every piece of the rows is sampled, those east of the strips included.
SPARE_SAMPLE_BY   := row

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Gates whose registers spread over more than 800 um (half perimeter) are
# copied by location before the trees are built.
CLOCK_GATE_SPAN   := 800

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The setup repair on the global routes ends by sizing every cell and
# splitting the loads of weakly driven nets, which no limit asks for; in
# release 2.0 that added 1,312 buffers. The level keeps it to failing paths.
ROUTE_SETUP_ARGS  := $(ROUTE_SETUP_TOOL_ARGS_FEW_CELLS)
