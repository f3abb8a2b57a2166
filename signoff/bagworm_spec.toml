include = "signoff/bagworm_spec.limits.toml"
design = "design.json"

# An early run can point this at other views of the engine (-D engine_views=...).
[vars]
engine_views = "build/zoom_engine/final"

[files]
synth = "build/bagworm_spec/1_synth.v"
odb = "build/bagworm_spec/9_final.odb"
gds = "build/bagworm_spec/final/bagworm_spec.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "zoom_engine"
lef = "$engine_views/zoom_engine.lef"
gds = "build/zoom_engine/final/zoom_engine.gds"
lib = { slow = "$engine_views/zoom_engine_SS.lib", typical = "$engine_views/zoom_engine_TT.lib", fast = "$engine_views/zoom_engine_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bagworm_spec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bagworm_spec_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.8]

# Shift keeps the functional budgets on the functional ports.
[[timing.port]]
name = ["adc_*", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["settings_request_reg", "gain_request_reg"]
reason = "four-phase requests from the fabric side, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["settings_acknowledge_reg", "gain_acknowledge_reg", "applied_toggle_reg", "u_status_crossing.overrun_toggle[*]_reg", "core_in_reset_reg"]
reason = "acknowledges, the applied and overrun toggles and the core-in-reset flag, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["committed_chan[*]_reg", "committed_shift[*]_reg", "committed_integ[*]_reg", "committed_unity[*]_reg", "committed_tag[*]_reg"]
reason = "the committed set is held while the settings request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["gain_engine[*]_reg", "gain_word[*]_reg", "gain_write_reg", "gain_wdata[*]_reg"]
reason = "the gain access is held while its request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["router_refused_reg", "router_rdata[*]_reg", "applied_seq_held[*]_reg", "applied_tag_held[*]_reg"]
reason = "the gain answer is held while its acknowledge is high, and the applied sequence number and tag until the next toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, through the engines; scan_in is unread and scan_out tied low in the RTL, where the engines' scan_in pins are tied low too"

# SYNTHESIS
# Yosys's memory_share joins the write ports of these arrays, each element written at a constant
# index, into wide ports, and memory_map names the flops by the wide word: captured_high[e][b]
# becomes captured_high[e/4][32*(e%4)+b]_reg. The new names fall on the RTL's names of other bits.
[[retimed]]
registers = ["u_channelizer.u_bin_select.captured_low", "u_channelizer.u_bin_select.captured_high",
             "u_channelizer.u_bin_select.entries", "u_channelizer.u_bin_select.low_position",
             "u_channelizer.u_bin_select.high_position",
             "u_channelizer.u_coarse_fft.g_stage*.g_booth.u_rotator.digits_re",
             "u_channelizer.u_coarse_fft.g_stage*.g_booth.u_rotator.digits_im"]
reason = "synthesis packs four elements of each array into one word and renames every flop by that word, so the check pairs these bits with the wrong flops; the flops themselves are unchanged"

# AHB-LITE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave accepts a transfer on htrans[1] alone, since IDLE and BUSY both mean no transfer and SEQ and NONSEQ are treated alike"

# SUPPLY BUMPS
# Each rail's bumps stand on a 50 um grid, the rails offset by 25 um in x and y, centred on
# the 370 x 481 um outline. A bump's 16 um pad is fed at three points along the M9 strap of
# its rail under it (VDD straps at x = 22.5 + 50i, VSS at x = 47.5 + 50i).
[power]
sources.VDD = [
    ["M9", 22.5, 9.5], ["M9", 22.5, 15.5], ["M9", 22.5, 21.5],
    ["M9", 72.5, 9.5], ["M9", 72.5, 15.5], ["M9", 72.5, 21.5],
    ["M9", 122.5, 9.5], ["M9", 122.5, 15.5], ["M9", 122.5, 21.5],
    ["M9", 172.5, 9.5], ["M9", 172.5, 15.5], ["M9", 172.5, 21.5],
    ["M9", 222.5, 9.5], ["M9", 222.5, 15.5], ["M9", 222.5, 21.5],
    ["M9", 272.5, 9.5], ["M9", 272.5, 15.5], ["M9", 272.5, 21.5],
    ["M9", 322.5, 9.5], ["M9", 322.5, 15.5], ["M9", 322.5, 21.5],
    ["M9", 22.5, 59.5], ["M9", 22.5, 65.5], ["M9", 22.5, 71.5],
    ["M9", 72.5, 59.5], ["M9", 72.5, 65.5], ["M9", 72.5, 71.5],
    ["M9", 122.5, 59.5], ["M9", 122.5, 65.5], ["M9", 122.5, 71.5],
    ["M9", 172.5, 59.5], ["M9", 172.5, 65.5], ["M9", 172.5, 71.5],
    ["M9", 222.5, 59.5], ["M9", 222.5, 65.5], ["M9", 222.5, 71.5],
    ["M9", 272.5, 59.5], ["M9", 272.5, 65.5], ["M9", 272.5, 71.5],
    ["M9", 322.5, 59.5], ["M9", 322.5, 65.5], ["M9", 322.5, 71.5],
    ["M9", 22.5, 109.5], ["M9", 22.5, 115.5], ["M9", 22.5, 121.5],
    ["M9", 72.5, 109.5], ["M9", 72.5, 115.5], ["M9", 72.5, 121.5],
    ["M9", 122.5, 109.5], ["M9", 122.5, 115.5], ["M9", 122.5, 121.5],
    ["M9", 172.5, 109.5], ["M9", 172.5, 115.5], ["M9", 172.5, 121.5],
    ["M9", 222.5, 109.5], ["M9", 222.5, 115.5], ["M9", 222.5, 121.5],
    ["M9", 272.5, 109.5], ["M9", 272.5, 115.5], ["M9", 272.5, 121.5],
    ["M9", 322.5, 109.5], ["M9", 322.5, 115.5], ["M9", 322.5, 121.5],
    ["M9", 22.5, 159.5], ["M9", 22.5, 165.5], ["M9", 22.5, 171.5],
    ["M9", 72.5, 159.5], ["M9", 72.5, 165.5], ["M9", 72.5, 171.5],
    ["M9", 122.5, 159.5], ["M9", 122.5, 165.5], ["M9", 122.5, 171.5],
    ["M9", 172.5, 159.5], ["M9", 172.5, 165.5], ["M9", 172.5, 171.5],
    ["M9", 222.5, 159.5], ["M9", 222.5, 165.5], ["M9", 222.5, 171.5],
    ["M9", 272.5, 159.5], ["M9", 272.5, 165.5], ["M9", 272.5, 171.5],
    ["M9", 322.5, 159.5], ["M9", 322.5, 165.5], ["M9", 322.5, 171.5],
    ["M9", 22.5, 209.5], ["M9", 22.5, 215.5], ["M9", 22.5, 221.5],
    ["M9", 72.5, 209.5], ["M9", 72.5, 215.5], ["M9", 72.5, 221.5],
    ["M9", 122.5, 209.5], ["M9", 122.5, 215.5], ["M9", 122.5, 221.5],
    ["M9", 172.5, 209.5], ["M9", 172.5, 215.5], ["M9", 172.5, 221.5],
    ["M9", 222.5, 209.5], ["M9", 222.5, 215.5], ["M9", 222.5, 221.5],
    ["M9", 272.5, 209.5], ["M9", 272.5, 215.5], ["M9", 272.5, 221.5],
    ["M9", 322.5, 209.5], ["M9", 322.5, 215.5], ["M9", 322.5, 221.5],
    ["M9", 22.5, 259.5], ["M9", 22.5, 265.5], ["M9", 22.5, 271.5],
    ["M9", 72.5, 259.5], ["M9", 72.5, 265.5], ["M9", 72.5, 271.5],
    ["M9", 122.5, 259.5], ["M9", 122.5, 265.5], ["M9", 122.5, 271.5],
    ["M9", 172.5, 259.5], ["M9", 172.5, 265.5], ["M9", 172.5, 271.5],
    ["M9", 222.5, 259.5], ["M9", 222.5, 265.5], ["M9", 222.5, 271.5],
    ["M9", 272.5, 259.5], ["M9", 272.5, 265.5], ["M9", 272.5, 271.5],
    ["M9", 322.5, 259.5], ["M9", 322.5, 265.5], ["M9", 322.5, 271.5],
    ["M9", 22.5, 309.5], ["M9", 22.5, 315.5], ["M9", 22.5, 321.5],
    ["M9", 72.5, 309.5], ["M9", 72.5, 315.5], ["M9", 72.5, 321.5],
    ["M9", 122.5, 309.5], ["M9", 122.5, 315.5], ["M9", 122.5, 321.5],
    ["M9", 172.5, 309.5], ["M9", 172.5, 315.5], ["M9", 172.5, 321.5],
    ["M9", 222.5, 309.5], ["M9", 222.5, 315.5], ["M9", 222.5, 321.5],
    ["M9", 272.5, 309.5], ["M9", 272.5, 315.5], ["M9", 272.5, 321.5],
    ["M9", 322.5, 309.5], ["M9", 322.5, 315.5], ["M9", 322.5, 321.5],
    ["M9", 22.5, 359.5], ["M9", 22.5, 365.5], ["M9", 22.5, 371.5],
    ["M9", 72.5, 359.5], ["M9", 72.5, 365.5], ["M9", 72.5, 371.5],
    ["M9", 122.5, 359.5], ["M9", 122.5, 365.5], ["M9", 122.5, 371.5],
    ["M9", 172.5, 359.5], ["M9", 172.5, 365.5], ["M9", 172.5, 371.5],
    ["M9", 222.5, 359.5], ["M9", 222.5, 365.5], ["M9", 222.5, 371.5],
    ["M9", 272.5, 359.5], ["M9", 272.5, 365.5], ["M9", 272.5, 371.5],
    ["M9", 322.5, 359.5], ["M9", 322.5, 365.5], ["M9", 322.5, 371.5],
    ["M9", 22.5, 409.5], ["M9", 22.5, 415.5], ["M9", 22.5, 421.5],
    ["M9", 72.5, 409.5], ["M9", 72.5, 415.5], ["M9", 72.5, 421.5],
    ["M9", 122.5, 409.5], ["M9", 122.5, 415.5], ["M9", 122.5, 421.5],
    ["M9", 172.5, 409.5], ["M9", 172.5, 415.5], ["M9", 172.5, 421.5],
    ["M9", 222.5, 409.5], ["M9", 222.5, 415.5], ["M9", 222.5, 421.5],
    ["M9", 272.5, 409.5], ["M9", 272.5, 415.5], ["M9", 272.5, 421.5],
    ["M9", 322.5, 409.5], ["M9", 322.5, 415.5], ["M9", 322.5, 421.5],
    ["M9", 22.5, 459.5], ["M9", 22.5, 465.5], ["M9", 22.5, 471.5],
    ["M9", 72.5, 459.5], ["M9", 72.5, 465.5], ["M9", 72.5, 471.5],
    ["M9", 122.5, 459.5], ["M9", 122.5, 465.5], ["M9", 122.5, 471.5],
    ["M9", 172.5, 459.5], ["M9", 172.5, 465.5], ["M9", 172.5, 471.5],
    ["M9", 222.5, 459.5], ["M9", 222.5, 465.5], ["M9", 222.5, 471.5],
    ["M9", 272.5, 459.5], ["M9", 272.5, 465.5], ["M9", 272.5, 471.5],
    ["M9", 322.5, 459.5], ["M9", 322.5, 465.5], ["M9", 322.5, 471.5],
]
sources.VSS = [
    ["M9", 47.5, 34.5], ["M9", 47.5, 40.5], ["M9", 47.5, 46.5],
    ["M9", 97.5, 34.5], ["M9", 97.5, 40.5], ["M9", 97.5, 46.5],
    ["M9", 147.5, 34.5], ["M9", 147.5, 40.5], ["M9", 147.5, 46.5],
    ["M9", 197.5, 34.5], ["M9", 197.5, 40.5], ["M9", 197.5, 46.5],
    ["M9", 247.5, 34.5], ["M9", 247.5, 40.5], ["M9", 247.5, 46.5],
    ["M9", 297.5, 34.5], ["M9", 297.5, 40.5], ["M9", 297.5, 46.5],
    ["M9", 347.5, 34.5], ["M9", 347.5, 40.5], ["M9", 347.5, 46.5],
    ["M9", 47.5, 84.5], ["M9", 47.5, 90.5], ["M9", 47.5, 96.5],
    ["M9", 97.5, 84.5], ["M9", 97.5, 90.5], ["M9", 97.5, 96.5],
    ["M9", 147.5, 84.5], ["M9", 147.5, 90.5], ["M9", 147.5, 96.5],
    ["M9", 197.5, 84.5], ["M9", 197.5, 90.5], ["M9", 197.5, 96.5],
    ["M9", 247.5, 84.5], ["M9", 247.5, 90.5], ["M9", 247.5, 96.5],
    ["M9", 297.5, 84.5], ["M9", 297.5, 90.5], ["M9", 297.5, 96.5],
    ["M9", 347.5, 84.5], ["M9", 347.5, 90.5], ["M9", 347.5, 96.5],
    ["M9", 47.5, 134.5], ["M9", 47.5, 140.5], ["M9", 47.5, 146.5],
    ["M9", 97.5, 134.5], ["M9", 97.5, 140.5], ["M9", 97.5, 146.5],
    ["M9", 147.5, 134.5], ["M9", 147.5, 140.5], ["M9", 147.5, 146.5],
    ["M9", 197.5, 134.5], ["M9", 197.5, 140.5], ["M9", 197.5, 146.5],
    ["M9", 247.5, 134.5], ["M9", 247.5, 140.5], ["M9", 247.5, 146.5],
    ["M9", 297.5, 134.5], ["M9", 297.5, 140.5], ["M9", 297.5, 146.5],
    ["M9", 347.5, 134.5], ["M9", 347.5, 140.5], ["M9", 347.5, 146.5],
    ["M9", 47.5, 184.5], ["M9", 47.5, 190.5], ["M9", 47.5, 196.5],
    ["M9", 97.5, 184.5], ["M9", 97.5, 190.5], ["M9", 97.5, 196.5],
    ["M9", 147.5, 184.5], ["M9", 147.5, 190.5], ["M9", 147.5, 196.5],
    ["M9", 197.5, 184.5], ["M9", 197.5, 190.5], ["M9", 197.5, 196.5],
    ["M9", 247.5, 184.5], ["M9", 247.5, 190.5], ["M9", 247.5, 196.5],
    ["M9", 297.5, 184.5], ["M9", 297.5, 190.5], ["M9", 297.5, 196.5],
    ["M9", 347.5, 184.5], ["M9", 347.5, 190.5], ["M9", 347.5, 196.5],
    ["M9", 47.5, 234.5], ["M9", 47.5, 240.5], ["M9", 47.5, 246.5],
    ["M9", 97.5, 234.5], ["M9", 97.5, 240.5], ["M9", 97.5, 246.5],
    ["M9", 147.5, 234.5], ["M9", 147.5, 240.5], ["M9", 147.5, 246.5],
    ["M9", 197.5, 234.5], ["M9", 197.5, 240.5], ["M9", 197.5, 246.5],
    ["M9", 247.5, 234.5], ["M9", 247.5, 240.5], ["M9", 247.5, 246.5],
    ["M9", 297.5, 234.5], ["M9", 297.5, 240.5], ["M9", 297.5, 246.5],
    ["M9", 347.5, 234.5], ["M9", 347.5, 240.5], ["M9", 347.5, 246.5],
    ["M9", 47.5, 284.5], ["M9", 47.5, 290.5], ["M9", 47.5, 296.5],
    ["M9", 97.5, 284.5], ["M9", 97.5, 290.5], ["M9", 97.5, 296.5],
    ["M9", 147.5, 284.5], ["M9", 147.5, 290.5], ["M9", 147.5, 296.5],
    ["M9", 197.5, 284.5], ["M9", 197.5, 290.5], ["M9", 197.5, 296.5],
    ["M9", 247.5, 284.5], ["M9", 247.5, 290.5], ["M9", 247.5, 296.5],
    ["M9", 297.5, 284.5], ["M9", 297.5, 290.5], ["M9", 297.5, 296.5],
    ["M9", 347.5, 284.5], ["M9", 347.5, 290.5], ["M9", 347.5, 296.5],
    ["M9", 47.5, 334.5], ["M9", 47.5, 340.5], ["M9", 47.5, 346.5],
    ["M9", 97.5, 334.5], ["M9", 97.5, 340.5], ["M9", 97.5, 346.5],
    ["M9", 147.5, 334.5], ["M9", 147.5, 340.5], ["M9", 147.5, 346.5],
    ["M9", 197.5, 334.5], ["M9", 197.5, 340.5], ["M9", 197.5, 346.5],
    ["M9", 247.5, 334.5], ["M9", 247.5, 340.5], ["M9", 247.5, 346.5],
    ["M9", 297.5, 334.5], ["M9", 297.5, 340.5], ["M9", 297.5, 346.5],
    ["M9", 347.5, 334.5], ["M9", 347.5, 340.5], ["M9", 347.5, 346.5],
    ["M9", 47.5, 384.5], ["M9", 47.5, 390.5], ["M9", 47.5, 396.5],
    ["M9", 97.5, 384.5], ["M9", 97.5, 390.5], ["M9", 97.5, 396.5],
    ["M9", 147.5, 384.5], ["M9", 147.5, 390.5], ["M9", 147.5, 396.5],
    ["M9", 197.5, 384.5], ["M9", 197.5, 390.5], ["M9", 197.5, 396.5],
    ["M9", 247.5, 384.5], ["M9", 247.5, 390.5], ["M9", 247.5, 396.5],
    ["M9", 297.5, 384.5], ["M9", 297.5, 390.5], ["M9", 297.5, 396.5],
    ["M9", 347.5, 384.5], ["M9", 347.5, 390.5], ["M9", 347.5, 396.5],
    ["M9", 47.5, 434.5], ["M9", 47.5, 440.5], ["M9", 47.5, 446.5],
    ["M9", 97.5, 434.5], ["M9", 97.5, 440.5], ["M9", 97.5, 446.5],
    ["M9", 147.5, 434.5], ["M9", 147.5, 440.5], ["M9", 147.5, 446.5],
    ["M9", 197.5, 434.5], ["M9", 197.5, 440.5], ["M9", 197.5, 446.5],
    ["M9", 247.5, 434.5], ["M9", 247.5, 440.5], ["M9", 247.5, 446.5],
    ["M9", 297.5, 434.5], ["M9", 297.5, 440.5], ["M9", 297.5, 446.5],
    ["M9", 347.5, 434.5], ["M9", 347.5, 440.5], ["M9", 347.5, 446.5],
]
