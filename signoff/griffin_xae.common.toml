# =============================================================================
# griffin_xae.common.toml   Modes, macros, crossings, power and scan
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The SRAM models are the project's own. A write replaces the word, as in the
# kit's models once corrected, and the testbench injects faults into them
# through xae_sram_fault_pkg.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_rst_core.stage[*]_reg", "u_rst_core_h.stage[*]_reg", "u_rst_core_link.stage[*]_reg"]
modes  = ["func"]
reason = "the core reset, synchronized on both edges in each domain that it reaches"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_rst_link.stage[*]_reg"]
modes  = ["func"]
reason = "the link reset, synchronized on both edges in link_clk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_rst_h.stage[*]_reg", "u_rst_h_core.stage[*]_reg"]
modes  = ["func"]
reason = "the AHB reset, synchronized on both edges in hclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.read_gray[*]_reg", "u_ingress.read_binary[3]_reg", "u_ingress.u_write_sync.d[*]_reg",
          "u_tx.free_gray[*]_reg", "u_tx.free_binary[3]_reg", "u_tx.u_write_sync.d[*]_reg",
          "u_tx.result_write_gray[*]_reg", "u_tx.result_write_binary[3]_reg"]
reason = "Gray-coded FIFO pointers of the descriptor, transmit and return FIFOs, two flops a bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_flag_reg", "u_ahb.ack_flag_reg"]
reason = "four-phase request and acknowledge flags of the AHB bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.stage[2]_reg", "u_exchange.u_bank_xbar.walking_reg"]
reason = "contexts ready, a level that changes only at a core reset and at the end of the reset walk"

[[crossing]]
scheme = "synchroniser"
from   = ["g_testing.u_testing_sync.d_reg"]
reason = "the memory test's busy flag, a level that changes at the start and at the end of a test"

[[crossing]]
scheme = "synchroniser"
from   = ["occ_core_done_reg"]
modes  = ["capture"]
reason = "the core clock controller's done flag, which starts the link controller"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.entries[*][*]_reg"]
reason = "descriptor FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.beats[*][*]_reg"]
reason = "transmit FIFO beats, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.results[*]_reg"]
reason = "return FIFO cut flags, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hold_addr[*]_reg", "u_ahb.hold_wdata[*]_reg", "u_ahb.hold_write_reg"]
reason = "AHB request held in hclk registers while the request flag crosses"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hold_rdata[*]_reg", "u_ahb.hold_error_reg"]
reason = "read data and response held in core registers while the acknowledge flag crosses"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_occ_core.ctrl_scan_en_latch", "u_occ_link.ctrl_scan_en_latch"]
reason = "each clock controller retimes scan_en through a latch on scan_clk, so its select changes only while scan_clk is low"

[[allow]]
what   = "constant_output"
names  = [
          "cmd_cpl_data[22]", "cmd_cpl_data[23]", "cmd_cpl_data[24]",
          "cmd_cpl_data[25]", "cmd_cpl_data[26]", "cmd_cpl_data[27]",
          "cmd_cpl_data[28]", "cmd_cpl_data[29]", "cmd_cpl_data[30]",
          "cmd_cpl_data[31]"]
reason = "reserved bits of the completion record, zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = [
          "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]",
          "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]",
          "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
          "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
          "desc_data[14]", "desc_data[15]", "cmd_data[97]", "cmd_data[98]",
          "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]",
          "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]",
          "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]",
          "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]",
          "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]",
          "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]",
          "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]",
          "cmd_data[127]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]",
          "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]",
          "cmd_data[63]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "reserved bits of the descriptor and command, and the AHB address bits below a word and the SEQ/NONSEQ bit, which a 32-bit slave does not need"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The sources below are generated by scripts/bump_sources.tcl from the power
# grid database (SOURCE_DB=build/flow/4_pdn.odb): points 4 um apart on every
# M9 strap under each 16 um bump pad, pads at a 50 um pitch for each rail.
[power]
sources.VDD = [["M9", 15.53, 24.86], ["M9", 15.53, 28.86], ["M9", 15.53, 32.86], ["M9", 15.53, 36.86], ["M9", 15.53, 74.86], ["M9", 15.53, 78.86], ["M9", 15.53, 82.86], ["M9", 15.53, 86.86], ["M9", 15.53, 124.87], ["M9", 15.53, 128.87], ["M9", 15.53, 132.87], ["M9", 15.53, 136.87], ["M9", 60.53, 24.86], ["M9", 60.53, 28.86], ["M9", 60.53, 32.86], ["M9", 60.53, 36.86], ["M9", 60.53, 74.86], ["M9", 60.53, 78.86], ["M9", 60.53, 82.86], ["M9", 60.53, 86.86], ["M9", 60.53, 124.87], ["M9", 60.53, 128.87], ["M9", 60.53, 132.87], ["M9", 60.53, 136.87], ["M9", 65.53, 24.86], ["M9", 65.53, 28.86], ["M9", 65.53, 32.86], ["M9", 65.53, 36.86], ["M9", 65.53, 74.86], ["M9", 65.53, 78.86], ["M9", 65.53, 82.86], ["M9", 65.53, 86.86], ["M9", 65.53, 124.87], ["M9", 65.53, 128.87], ["M9", 65.53, 132.87], ["M9", 65.53, 136.87], ["M9", 70.53, 24.86], ["M9", 70.53, 28.86], ["M9", 70.53, 32.86], ["M9", 70.53, 36.86], ["M9", 70.53, 74.86], ["M9", 70.53, 78.86], ["M9", 70.53, 82.86], ["M9", 70.53, 86.86], ["M9", 70.53, 124.87], ["M9", 70.53, 128.87], ["M9", 70.53, 132.87], ["M9", 70.53, 136.87], ["M9", 110.53, 24.86], ["M9", 110.53, 28.86], ["M9", 110.53, 32.86], ["M9", 110.53, 36.86], ["M9", 110.53, 74.86], ["M9", 110.53, 78.86], ["M9", 110.53, 82.86], ["M9", 110.53, 86.86], ["M9", 110.53, 124.87], ["M9", 110.53, 128.87], ["M9", 110.53, 132.87], ["M9", 110.53, 136.87], ["M9", 115.53, 24.86], ["M9", 115.53, 28.86], ["M9", 115.53, 32.86], ["M9", 115.53, 36.86], ["M9", 115.53, 74.86], ["M9", 115.53, 78.86], ["M9", 115.53, 82.86], ["M9", 115.53, 86.86], ["M9", 115.53, 124.87], ["M9", 115.53, 128.87], ["M9", 115.53, 132.87], ["M9", 115.53, 136.87], ["M9", 120.53, 24.86], ["M9", 120.53, 28.86], ["M9", 120.53, 32.86], ["M9", 120.53, 36.86], ["M9", 120.53, 74.86], ["M9", 120.53, 78.86], ["M9", 120.53, 82.86], ["M9", 120.53, 86.86], ["M9", 120.53, 124.87], ["M9", 120.53, 128.87], ["M9", 120.53, 132.87], ["M9", 120.53, 136.87], ["M9", 160.53, 24.86], ["M9", 160.53, 28.86], ["M9", 160.53, 32.86], ["M9", 160.53, 36.86], ["M9", 160.53, 74.86], ["M9", 160.53, 78.86], ["M9", 160.53, 82.86], ["M9", 160.53, 86.86], ["M9", 160.53, 124.87], ["M9", 160.53, 128.87], ["M9", 160.53, 132.87], ["M9", 160.53, 136.87], ["M9", 165.53, 24.86], ["M9", 165.53, 28.86], ["M9", 165.53, 32.86], ["M9", 165.53, 36.86], ["M9", 165.53, 74.86], ["M9", 165.53, 78.86], ["M9", 165.53, 82.86], ["M9", 165.53, 86.86], ["M9", 165.53, 124.87], ["M9", 165.53, 128.87], ["M9", 165.53, 132.87], ["M9", 165.53, 136.87], ["M9", 170.53, 24.86], ["M9", 170.53, 28.86], ["M9", 170.53, 32.86], ["M9", 170.53, 36.86], ["M9", 170.53, 74.86], ["M9", 170.53, 78.86], ["M9", 170.53, 82.86], ["M9", 170.53, 86.86], ["M9", 170.53, 124.87], ["M9", 170.53, 128.87], ["M9", 170.53, 132.87], ["M9", 170.53, 136.87], ["M9", 215.53, 24.86], ["M9", 215.53, 28.86], ["M9", 215.53, 32.86], ["M9", 215.53, 36.86], ["M9", 215.53, 74.86], ["M9", 215.53, 78.86], ["M9", 215.53, 82.86], ["M9", 215.53, 86.86], ["M9", 215.53, 124.87], ["M9", 215.53, 128.87], ["M9", 215.53, 132.87], ["M9", 215.53, 136.87]]
sources.VSS = [["M9", 40.53, 24.86], ["M9", 40.53, 28.86], ["M9", 40.53, 32.86], ["M9", 40.53, 36.86], ["M9", 40.53, 74.86], ["M9", 40.53, 78.86], ["M9", 40.53, 82.86], ["M9", 40.53, 86.86], ["M9", 40.53, 124.87], ["M9", 40.53, 128.87], ["M9", 40.53, 132.87], ["M9", 40.53, 136.87], ["M9", 85.53, 24.86], ["M9", 85.53, 28.86], ["M9", 85.53, 32.86], ["M9", 85.53, 36.86], ["M9", 85.53, 74.86], ["M9", 85.53, 78.86], ["M9", 85.53, 82.86], ["M9", 85.53, 86.86], ["M9", 85.53, 124.87], ["M9", 85.53, 128.87], ["M9", 85.53, 132.87], ["M9", 85.53, 136.87], ["M9", 90.53, 24.86], ["M9", 90.53, 28.86], ["M9", 90.53, 32.86], ["M9", 90.53, 36.86], ["M9", 90.53, 74.86], ["M9", 90.53, 78.86], ["M9", 90.53, 82.86], ["M9", 90.53, 86.86], ["M9", 90.53, 124.87], ["M9", 90.53, 128.87], ["M9", 90.53, 132.87], ["M9", 90.53, 136.87], ["M9", 95.53, 24.86], ["M9", 95.53, 28.86], ["M9", 95.53, 32.86], ["M9", 95.53, 36.86], ["M9", 95.53, 74.86], ["M9", 95.53, 78.86], ["M9", 95.53, 82.86], ["M9", 95.53, 86.86], ["M9", 95.53, 124.87], ["M9", 95.53, 128.87], ["M9", 95.53, 132.87], ["M9", 95.53, 136.87], ["M9", 135.53, 24.86], ["M9", 135.53, 28.86], ["M9", 135.53, 32.86], ["M9", 135.53, 36.86], ["M9", 135.53, 74.86], ["M9", 135.53, 78.86], ["M9", 135.53, 82.86], ["M9", 135.53, 86.86], ["M9", 135.53, 124.87], ["M9", 135.53, 128.87], ["M9", 135.53, 132.87], ["M9", 135.53, 136.87], ["M9", 140.53, 24.86], ["M9", 140.53, 28.86], ["M9", 140.53, 32.86], ["M9", 140.53, 36.86], ["M9", 140.53, 74.86], ["M9", 140.53, 78.86], ["M9", 140.53, 82.86], ["M9", 140.53, 86.86], ["M9", 140.53, 124.87], ["M9", 140.53, 128.87], ["M9", 140.53, 132.87], ["M9", 140.53, 136.87], ["M9", 145.53, 24.86], ["M9", 145.53, 28.86], ["M9", 145.53, 32.86], ["M9", 145.53, 36.86], ["M9", 145.53, 74.86], ["M9", 145.53, 78.86], ["M9", 145.53, 82.86], ["M9", 145.53, 86.86], ["M9", 145.53, 124.87], ["M9", 145.53, 128.87], ["M9", 145.53, 132.87], ["M9", 145.53, 136.87], ["M9", 185.53, 24.86], ["M9", 185.53, 28.86], ["M9", 185.53, 32.86], ["M9", 185.53, 36.86], ["M9", 185.53, 74.86], ["M9", 185.53, 78.86], ["M9", 185.53, 82.86], ["M9", 185.53, 86.86], ["M9", 185.53, 124.87], ["M9", 185.53, 128.87], ["M9", 185.53, 132.87], ["M9", 185.53, 136.87], ["M9", 190.53, 24.86], ["M9", 190.53, 28.86], ["M9", 190.53, 32.86], ["M9", 190.53, 36.86], ["M9", 190.53, 74.86], ["M9", 190.53, 78.86], ["M9", 190.53, 82.86], ["M9", 190.53, 86.86], ["M9", 190.53, 124.87], ["M9", 190.53, 128.87], ["M9", 190.53, 132.87], ["M9", 190.53, 136.87], ["M9", 195.53, 24.86], ["M9", 195.53, 28.86], ["M9", 195.53, 32.86], ["M9", 195.53, 36.86], ["M9", 195.53, 74.86], ["M9", 195.53, 78.86], ["M9", 195.53, 82.86], ["M9", 195.53, 86.86], ["M9", 195.53, 124.87], ["M9", 195.53, 128.87], ["M9", 195.53, 132.87], ["M9", 195.53, 136.87], ["M9", 240.53, 24.86], ["M9", 240.53, 28.86], ["M9", 240.53, 32.86], ["M9", 240.53, 36.86], ["M9", 240.53, 74.86], ["M9", 240.53, 78.86], ["M9", 240.53, 82.86], ["M9", 240.53, 86.86], ["M9", 240.53, 124.87], ["M9", 240.53, 128.87], ["M9", 240.53, 132.87], ["M9", 240.53, 136.87]]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, with scan_in and scan_out gated by scan_en at the ports"
