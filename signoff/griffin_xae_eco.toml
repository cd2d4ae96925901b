# =============================================================================
# griffin_xae_eco.toml   Sign-off of a metal-only ECO on release 1.2
# =============================================================================

include  = ["signoff/griffin_xae.limits.toml", "signoff/griffin_xae.common.toml"]
name     = "griffin_xae"
design   = "design.json"
patience = 4

# make metal-eco sets all three: the ECO's build folder, the folder of its
# routed layout, and release 1.2's routed database.
[vars]
eco     = "build/metal_eco/revision_1"
layout  = "build/metal_eco/revision_1/flow"
release = "build/flow/final.odb"

[files]
synth = "$eco/flow/1_synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# Power and static drop on the sustained workload
[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Frozen against release 1.2
# -----------------------------------------------------------------------------

[frozen]
start  = "$release"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal revision of release 1.2 reuses its base-layer masks, so every cell, spare and fill cell keeps its master and place, and only wires and vias change"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
