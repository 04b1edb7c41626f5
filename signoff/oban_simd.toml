# ==========================================================================
# oban_simd.toml : sign-off configuration of the SIMD partition
# ==========================================================================

include = "signoff/oban_simd.limits.toml"
design  = "designs/oban_simd.json"

[files]
synth = "build/oban_simd/synth.v"
odb   = "build/oban_simd/eco.odb"
gds   = "build/oban_simd/eco.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oban_simd/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oban_simd/shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# half a period on each side of every partition port
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# tester interface during scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# the SRF lives in the top-level bench files only
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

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
what   = "latch"
names  = ["lockup_*"]
reason = "scan lockup latches (DLLx1), one where a chain passes from one clock branch to another, inserted after the clock tree by flow/lib/scan.tcl; transparent on the low phase, they hold the data for the next branch's edge"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration write bus is 32 bits at every unit; the partition's one writable register (its collector setting) takes bits 1 and 0, and bits 31 to 2 are read by no register"

# --------------------------------------------------------------------------
# Own deck
# --------------------------------------------------------------------------
# Metal spacing on every edge of M1 to M9 over the whole GDS, line ends
# included (scripts/check_spacing.drc). The flow's deck drops a marker that
# touches an edge of 36 nm or less on M1 to M3, and measures M4 to M9
# across one direction only.

[decks]
own = ["scripts/check_spacing.drc"]
