# =============================================================================
# griffin_xae.toml   Griffin-XAE sign-off configuration
# =============================================================================

include = ["signoff/griffin_xae.limits.toml", "signoff/griffin_xae.common.toml"]
design  = "design.json"
patience = 4

# The database under judgement; an earlier stage or another build folder can
# be named for a partial run, e.g. -D stage=5_place or -D flow=build/r05.
[vars]
flow  = "build/flow"
stage = "final"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/final.gds"

# Power and static drop on the sustained workload
[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Frozen against release 1.0
# -----------------------------------------------------------------------------

# make release-1.0-floorplan builds the start from release 1.0's commit.
[frozen]
start  = "build/release-1.0/flow/3_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.1 and 1.2 change the logic and add cells only, so the chip keeps release 1.0's ports, pin shapes, pin order and outline"
