# Ethernet MAC out of context at 167 MHz

`rgmii_mac` was synthesized alone and placed and routed out of context, with clk_tx and clk_rx at 167 MHz (a third above 125 MHz) and clk_ctrl at 83.33 MHz (a third above 62.5 MHz). Yosys 0.69 and nextpnr-0.11.1 were used, seeds 1 and 2 side by side, with the heap placer. All output went to the MAC's own build folder.

## I/O cells

The netlist with the real gearing cells (5 IDDRX1F, 6 ODDRX1F) does not pack out of context:

```
ERROR: ODDRX1F 'u_tx.u_txc' Q output must be connected only to a top level output
ERROR: Packing design failed.
```

The logic was therefore timed with the two cells replaced by fabric flip-flops of the same clocking, read in place of their library declarations. The IDDRX1F stand-in keeps a falling-edge flip-flop, so the RX_ER path is not optimized away. The pin paths of both directions are not timed by this run.

```
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg fall;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin Q0 <= D; Q1 <= fall; end
endmodule
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
  reg rise, fall;
  always @(posedge SCLK) begin rise <= D0; fall <= D1; end
  assign Q = rise ^ fall;
endmodule
```

`cells_bb_no_gearing.v` is `cells_bb_ecp5.v` with the two blackbox declarations removed, and `clocks.py` holds three `ctx.addClock` calls (clk_tx 167, clk_rx 167, clk_ctrl 83.33).

```
yosys -p "read_slang -DSYNTHESIS rtl/rtsa_pkg.sv rtl/lib/cdc.sv rtl/lib/ram_sdp.sv rtl/shell/ecp5_cells.sv \
    rtl/shell/mac_*.sv rtl/shell/rgmii_mac.sv io_standin.v cells_bb_no_gearing.v --top rgmii_mac; \
    synth_ecp5 -top rgmii_mac -nowidelut -json rgmii_mac_standin.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json rgmii_mac_standin.json --out-of-context \
    --pre-pack clocks.py --placer heap --seed <1|2>
```

## Cause and fix

The first run met clk_rx by less than 2 MHz on both seeds. Its worst path ran from the end-of-frame state through the FCS residue compare and the outcome priority to the commit, which selects the length byte as the RAM write data:

```
Info:   clk-to-q  0.40  0.40 Source u_rx_buffer.g_sync[11].u_rd_to_wr.q_TRELLIS_FF_DI_Q_CCU2C_B1_S1_LUT4_C_Z_T...
Info:    routing  1.26  5.75 Net u_rx_buffer.ram_wr_data[2] (24,7) -> (24,22)
Info:      setup  0.18  5.93 Source u_rx_buffer.u_ram.mem.0.0.DIA2
Info: 1.47 ns logic, 4.45 ns routing
```

The outcome is now registered in the check state and the commit is made one cycle later from that register. The frame gap leaves room for the extra cycle. The worst clk_rx path is now the SFD detection into the write-pointer enable:

```
Info:   clk-to-q  0.40  0.40 Source u_rx.rx_byte_TRELLIS_FF_Q_7.Q
Info:    routing  0.85  1.24 Net wr_data[5] (22,8) -> (20,9)
Info:    routing  0.75  4.68 Net u_rx_buffer.u_ram.wr_addr_LUT4_Z_6_D_TRELLIS_FF_Q_CE (17,7) -> (14,5)
Info:      setup  0.00  4.68 Source u_rx_buffer.u_ram.wr_addr_LUT4_Z_9_D_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 3.38 ns routing
```

The worst clk_tx path is the byte selection in front of the CRC into the CRC register (4.83 ns on seed 1).

The smoke bench then showed that a receive reset during a frame on `rxf` left the read side with stale pointers, because the reset was only looked at between frames and had ended by then. The read side now keeps a flush request from the reset until the frame in delivery is finished. After that change the placement moved, and the worst clk_rx path became the Gray decode of the synchronized read pointer into its register:

```
Info:   clk-to-q  0.40  0.40 Source u_rx_buffer.g_sync[10].u_rd_to_wr.stages_TRELLIS_FF_DI.Q
Info:    routing  0.48  0.88 Net u_rx_buffer.g_sync[10].u_rd_to_wr.stages_TRELLIS_FF_DI_Q[0] (28,6) -> (28,6)
Info:      setup  0.00  5.00 Source u_rx_buffer.g_sync[11].u_rd_to_wr.q_TRELLIS_FF_DI_Q_CCU2C_B1_CIN_CCU2C_COUT_...
Info: 1.65 ns logic, 3.35 ns routing
```

## Results

Fmax after routing, in MHz. Every run of the last two rows passed its constraints. nextpnr took 7 to 9 s per run.

| Run | Seed | clk_tx | clk_rx | clk_ctrl |
|---|---|---|---|---|
| first | 1 | 211.46 | 168.72 | 159.74 |
| first | 2 | 210.75 | 170.59 | 159.13 |
| outcome registered | 1 | 207.17 | 213.81 | 165.43 |
| outcome registered | 2 | 213.22 | 226.40 | 166.92 |
| receive reset flush (committed) | 1 | 221.58 | 199.96 | 154.23 |
| receive reset flush (committed) | 2 | 212.27 | 195.77 | 149.68 |

The first runs constrained all three clocks at 167 MHz (`--freq 167`), so nextpnr also failed clk_ctrl there, which needs only 83.33 MHz. The later runs used `clocks.py`. With the real cells, synthesis of the committed design gives 799 LUT4, 192 CCU2C, 815 flip-flops, 1 DP16KD, 5 IDDRX1F, 6 ODDRX1F and the MDIO BB. The stand-in netlist places as 1,283 TRELLIS_COMB and 841 TRELLIS_FF.

## Not checked

The gearing cells and the pins were not part of the timed netlist, so the I/O budget of "Ethernet port" rests on assumed figures alone. nextpnr reports no hold figures for these runs. The MAC was placed alone in an empty device, so the routing delays are optimistic against the full design. The clock crossings listed in "Ethernet port" are not bounded by this run.
