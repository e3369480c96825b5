# ============================================================================
# rneq_slice_fix.toml: frozen check of a metal-only fix
# ============================================================================

include = "signoff/rneq_slice.limits.toml"
design  = "designs/rneq_slice.json"

[vars]
fix = "fix/rneq_slice"

[files]
synth = "build/release/rneq_slice/1_synth.v"
def   = "build/$fix/8_fix.def"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Every pin lands on M1 through a V1 via, so M1 to M4 carry the fix. The
# cells, the pins, the outline and the straps above M4 stay as released.
[frozen]
start  = "build/base/tree/build/rneq_slice/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["M5", "M6"]
reason = "a metal-only fix must leave the base layers, the pins, the outline and the grid's straps as released"
