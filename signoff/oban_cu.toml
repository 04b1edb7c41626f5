# ==========================================================================
# oban_cu.toml : sign-off configuration of the OBAN-CU top level
# ==========================================================================

include = ["signoff/oban_cu.limits.toml", "signoff/oban_cu.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/oban_cu/synth.v"
odb   = "build/oban_cu/final.odb"
gds   = "build/oban_cu/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oban_cu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oban_cu/shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

# clock port driver
[[timing.port]]
name   = ["clk"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# test ports, static in functional mode: half a period outside
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# --------------------------------------------------------------------------
# Macros and the hardened partition
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "oban_simd"
lef  = "build/oban_simd/views/oban_simd.lef"
gds  = "build/oban_simd/eco.gds"
lib  = { slow = "build/oban_simd/views/oban_simd_ss.lib", typical = "build/oban_simd/views/oban_simd_tt.lib", fast = "build/oban_simd/views/oban_simd_ff.lib" }

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]", "op_data[40]", "op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]"]
reason = "no op class has a field in bits 53 to 32 of an op, and the op format ignores unused bits (OBAN-CU Interface and Register Manual, section 4)"

# --------------------------------------------------------------------------
# Own deck
# --------------------------------------------------------------------------
# Metal spacing on every edge of M1 to M9 over the whole GDS, line ends
# included (scripts/check_spacing.drc). The flow's deck drops a marker that
# touches an edge of 36 nm or less on M1 to M3, and measures M4 to M9
# across one direction only.

[decks]
own = ["scripts/check_spacing.drc"]
