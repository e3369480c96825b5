# ============================================================================
# rneq_top_fix.toml: frozen check of a metal-only fix
# ============================================================================

include = "signoff/rneq_top.limits.toml"
design  = "design.json"

[vars]
fix = "release/rneq_top/fix"

[files]
synth = "build/release/rneq_top/1_synth.v"
def   = "build/$fix/8_fix.def"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "rneq_slice"
lef  = "build/release/rneq_slice/rneq_slice.lef"

# Every pin lands on M1 through a V1 via, so M1 to M4 carry the fix. The
# cells, the pins, the outline and the straps above M4 stay as released.
[frozen]
start  = "build/base/tree/build/rneq_top/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9"]
reason = "a metal-only fix must leave the base layers, the pins, the outline and the grid's straps as released"
