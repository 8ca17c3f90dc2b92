# -----------------------------------------------------------------------------
# taupe_lu.common.toml    Top-level sign-off settings of every layout
# -----------------------------------------------------------------------------

# clk_axi is clk divided by two outside the block; both rise together
related_clocks = [["clk", "clk_axi"]]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/taupe_lu/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/taupe_lu/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/taupe_lu/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# The kit's regfile model has a single-port interface, unlike its LEF
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "lu_part"
lef  = "build/lu_part/abstract/lu_part.lef"
gds  = "build/lu_part/final.gds"
lib  = { slow = "build/lu_part/abstract/lu_part_ss.lib", typical = "build/lu_part/abstract/lu_part_tt.lib", fast = "build/lu_part/abstract/lu_part_ff.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "reset ports are asynchronous; both edges pass a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["capture", "shift"]
reason = "in test mode the reset synchronizers are bypassed from the port"

# scan_en is held by case analysis in every mode, so no crossing starts at
# it. Its synchronizer in the phase generator is exercised by the scan shift
# simulation's mode switches.

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["g_lockup*.u_latch.u_latch"]
reason = "the 24 lockup latches of the scan chains at the shift phase crossings"

[[allow]]
what   = "constant_output"
names  = ["fac_data[87]", "fac_data[88]", "fac_data[89]", "fac_data[90]",
          "fac_data[91]", "fac_data[92]", "fac_data[93]", "fac_data[94]",
          "fac_data[95]", "fac_data[96]", "fac_data[97]", "fac_data[98]",
          "fac_data[99]", "fac_data[100]", "fac_data[101]", "fac_data[102]",
          "fac_data[103]", "fac_data[104]", "fac_data[105]", "fac_data[106]",
          "fac_data[107]", "fac_data[108]", "fac_data[109]", "fac_data[110]",
          "fac_data[111]", "fac_data[112]", "fac_data[113]", "fac_data[114]",
          "fac_data[115]", "fac_data[116]", "fac_data[117]", "fac_data[118]",
          "fac_data[119]", "fac_data[120]", "fac_data[121]", "fac_data[122]",
          "fac_data[123]", "fac_data[124]", "fac_data[125]", "fac_data[126]",
          "fac_data[127]",
          "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "factor beat bits 127 to 87 are zero by the beat format, and the responses are OKAY or SLVERR only"

[[allow]]
what   = "unread_input"
names  = ["val_data[77]", "val_data[78]", "val_data[79]", "val_data[80]",
          "val_data[81]", "val_data[82]", "val_data[83]", "val_data[84]",
          "val_data[85]", "val_data[86]", "val_data[87]", "val_data[88]",
          "val_data[89]", "val_data[90]", "val_data[91]", "val_data[92]",
          "val_data[93]", "val_data[94]", "val_data[95]", "val_data[96]",
          "val_data[97]", "val_data[98]", "val_data[99]", "val_data[100]",
          "val_data[101]", "val_data[102]", "val_data[103]", "val_data[104]",
          "val_data[105]", "val_data[106]", "val_data[107]", "val_data[108]",
          "val_data[109]", "val_data[110]", "val_data[111]", "val_data[112]",
          "val_data[113]", "val_data[114]", "val_data[115]", "val_data[116]",
          "val_data[117]", "val_data[118]", "val_data[119]", "val_data[120]",
          "val_data[121]", "val_data[122]", "val_data[123]", "val_data[124]",
          "val_data[125]", "val_data[126]", "val_data[127]",
          "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot"]
reason = "value beat bits 127 to 77 are ignored by the beat format, and the AXI byte address bits 1 and 0 and the protection types are ignored"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# u_part0's scan inputs take the top's own scan segment once stitched. In
# functional mode the partition does not read them (its own equiv and rtl
# checks hold its scan_en at 0), and the scan shift script drives every
# chain through them.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_part0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, and u_part0's scan inputs then come from the top's segment"

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------

# Scan ports in the functional and capture modes take the stream budgets
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and test controls have no budget, only the driver
[[timing.port]]
name    = "clk"
modes   = ["func", "capture"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "rst_n"
modes   = ["func", "capture"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "test_mode"
modes   = ["func", "capture"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "lane_agen"
text   = ["default: begin"]
reason = "opcodes 6 and 7 never reach a lane, because the sequencer halts on them and issues an end operation instead"

[[coverage.exclude]]
module = "top_axi"
text   = ["end else if (!ack) begin"]
reason = "the core drops the acknowledge one clk cycle after the request falls, and the front end holds the next request no earlier than two clk_axi cycles later, after the B or R handshake"

[[coverage.exclude]]
module = "top_regs"
text   = ["if (!writing) begin", "end else if (!is_register) begin"]
reason = "the AXI front end answers pattern reads and unmapped addresses with SLVERR itself, so neither reaches the core"

[[coverage.exclude]]
module = "top_recip"
text   = ["end else if (mantissa_next[53]) begin", "if (exponent_high[11] || exponent_high == 12'd0) begin"]
reason = "the reciprocal of a mantissa in (1, 2) is at most 1 - 2^-52 + 2^-104, which rounds to 53 bits without a carry out"
