# =============================================================================
# griffin_xae_mbist.toml   Power and static drop of the memory test
# =============================================================================

include  = ["signoff/griffin_xae.limits.toml", "signoff/griffin_xae.common.toml"]
design   = "design.json"
patience = 4

# The layout of the main sign-off. Only the power and ir checks are meant
# here: signoff run signoff/griffin_xae_mbist.toml --only power,ir
[vars]
flow   = "build/flow"
stage  = "final"
from   = "mbist_start_ns"
to     = "mbist_end_ns"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/final.gds"

# Activity of the fault-free test of all ten memories, counted between two
# FIGURE lines that the memory-test run prints: mbist_start_ns and
# mbist_end_ns around the whole run, mbist_bank_* around bank 7's test and
# mbist_restore_* around the walk after it (-D from=... -D to=...).
[power]
workload = "test=mbist"
from_ns  = "$from"
to_ns    = "$to"
