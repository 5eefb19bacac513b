# Compact floorplan figures
# The die is fixed at 165.456 x 100.440 um and its core, inset 1.08 um, is 5:3. Synthesised cells, taps and SRAMs
# fill at most 60% of the core at the first placement, and ten rows below the abutting SRAM rows hold the clk_fec
# root beside its pins.
set outline {165.456 100.440}
set ratio_of core
set max_utilisation 0.60
set south_spans {
  paddr* {9.9 56.3} psel {9.9 56.3} penable {9.9 56.3} pwrite {9.9 56.3} pwdata* {9.9 56.3} prdata* {9.9 56.3}
  pready {9.9 56.3} pslverr {9.9 56.3}
  presetn {58.7 62.0} pclk {58.7 62.0}
  clk_core {65.4 68.7} rst_core_n {65.4 68.7}
  scan_* {72.8 86.0}
  clk_fec {123.3 126.6} rst_fec_n {123.3 126.6}
}
set rows_below_srams 10
set pins_over_rows {clk_fec rst_fec_n}
set pins_west_of_srams {scan_*}

# Spare cells (specification, section Spare cells): 44 clusters of 13 cells, every standard cell within 25 um
# (Manhattan) of a cluster's middle
set spare_clusters 44
set spare_kit {
  SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
}
set spare_distance 25.0
