Pins and banks
==============

The design uses 98 ports of the LFE5U-85F-8 in the CABGA381 package. The two ADC
channels enter on the left and right sides in 2.5 V banks, and everything else runs at
3.3 V. The constraint file ``constraints/rtsa.lpf`` places every port and gives its I/O
standard, and ``flow/check_pins.py`` checks it against the Trellis database.

Bank plan
---------

====  ===================  =====  ============================================  =========
Bank  Side                 VCCIO  Use                                           Pins used
====  ===================  =====  ============================================  =========
0     top, left half       3.3 V  local oscillator, SDRAM data 0 to 15          27 of 27
1     top, right half      3.3 V  SDRAM data 16 to 31, address, commands        30 of 33
2     right, upper         3.3 V  trigger, PHY reset, ADC serial port, status   11 of 34
3     right, lower         2.5 V  ADC channel B, eight LVDS pairs               16 of 33
6     left, lower          2.5 V  ADC channel A, eight LVDS pairs               16 of 33
7     left, upper          3.3 V  RGMII and management                          14 of 32
8     bottom               3.3 V  configuration only                            0 of 13
====  ===================  =====  ============================================  =========

The bank of a pin is looked up in ``iodb.json`` of the Trellis database. The package
table gives each pin's tile row, column and PIO letter, and the ``pio_metadata`` entry with
the same three values gives its bank and its special function (clock input, PLL input,
DQS, VREF).

Port table
----------

Sites of a bus are listed from its lowest index up. An LVDS port names the true pin of a
pair, and its complement is the B or D PIO of the same tile, which the constraint file
leaves unnamed.

=================  ===============================================================  ====  ========  =============
Port               Sites, lowest index first                                        Bank  Standard  Pin function
=================  ===============================================================  ====  ========  =============
osc_25m            A6                                                               0     LVCMOS33  ULC_GPLL1T_IN
adc_a_dco_p        H2                                                               6     LVDS      PCLKT6_0
adc_a_data_p[0:6]  J4 J3 K2 H1 L4 M4 N4                                             6     LVDS
adc_b_dco_p        L19                                                              3     LVDS      PCLKT3_0
adc_b_data_p[0:6]  L16 L18 N16 N18 R16 N19 P19                                      3     LVDS
adc_sclk           F19                                                              2     LVCMOS33
adc_sdio           F20                                                              2     LVCMOS33
adc_cs_n           G20                                                              2     LVCMOS33
sdram_dq[0:15]     B6 E6 D6 E7 D7 C6 C7 E8 D8 C8 B8 A7 A8 D9 E9 C9                  0     LVCMOS33
sdram_dq[16:31]    D14 E14 A15 B15 C15 D15 E15 A16 B16 C16 D16 B17 C17 A17 B18 A18  1     LVCMOS33
sdram_dqm[0:1]     D10 E10                                                          0     LVCMOS33
sdram_dqm[2:3]     A14 C14                                                          1     LVCMOS33
sdram_addr[0:7]    B9 C10 A9 B10 A10 A11 B11 C11                                    0     LVCMOS33
sdram_addr[8:12]   A13 B13 C13 D13 E13                                              1     LVCMOS33
sdram_clk          D11                                                              1     LVCMOS33
sdram_cs_n         E11                                                              1     LVCMOS33
sdram_ras_n        B12                                                              1     LVCMOS33
sdram_cas_n        C12                                                              1     LVCMOS33
sdram_we_n         D12                                                              1     LVCMOS33
sdram_ba[0:1]      E12 A12                                                          1     LVCMOS33
rgmii_rxc          F2                                                               7     LVCMOS33  PCLKT7_0
rgmii_rx_ctl       H5                                                               7     LVCMOS33
rgmii_rxd[0:3]     E2 F3 G3 H3                                                      7     LVCMOS33
rgmii_txc          C1                                                               7     LVCMOS33
rgmii_tx_ctl       D1                                                               7     LVCMOS33
rgmii_txd[0:3]     D2 E1 A2 B1                                                      7     LVCMOS33
mdc                C2                                                               7     LVCMOS33
mdio               H4                                                               7     LVCMOS33
trig_in            J19                                                              2     LVCMOS33
trig_out           J20                                                              2     LVCMOS33
phy_rst_n          E20                                                              2     LVCMOS33
rst_in_n           D18                                                              2     LVCMOS33
led[0:3]           E17 E18 F18 F17                                                  2     LVCMOS33
=================  ===============================================================  ====  ========  =============


LVDS inputs
-----------

Each LVDS input has ``IO_TYPE=LVDS`` and ``DIFFRESISTOR=100`` on its true pin, so the
100 ohm termination sits on the die and the board needs none. The complements of the
lanes are J5, K3, J1, K1, L5, N5 and P5 for channel A and L17, M18, M17, P17, R17, N20 and
P18 for channel B, and G1 and M19 for the two DCOs. VREF pins (K5, P16) are left free.

Each DCO enters on the bank's own primary clock pin (PCLKT6_0 and PCLKT3_0), which can
drive that bank's edge clock through ECLKSYNCB. The RGMII receive clock enters on
PCLKT7_0, and the oscillator on the true input of the upper-left PLL (ULC_GPLL1T_IN),
whose complement B6 carries an SDRAM data bit.

I/O cells
---------

Every ADC data lane passes a DELAYF before its IDDRX2F. The SDRAM command, address and
mask outputs and every data output and output enable are I/O registers on clk_mem, and
every SDRAM data input passes a DELAYF, set by the read calibration, before its input
register. ``trig_out`` is an I/O register on clk_trig. ``trig_in`` has no I/O register
and feeds two fabric synchronizers, one on clk_ctrl and one on clk_trig.

ADC lane format
---------------

Each channel has seven DDR lanes at 500 Mb/s. Lane i carries bits 2i+1 and 2i
of every 14-bit sample, bit 2i+1 first. The DCO is centred in each bit, so bit
2i+1 is taken on the rising DCO edge and bit 2i on the falling edge. IDDRX2F
delivers four bits per lane and word clock cycle (Q0 first), so a word holds two samples:

==  ====  ====================
Q   Bit   Sample
==  ====  ====================
Q0  2i+1  earlier (``adc_x[0]``)
Q1  2i    earlier
Q2  2i+1  later (``adc_x[1]``)
Q3  2i    later
==  ====  ====================

Which sample opens a word depends on the phase in which the word clock divider started.
Channel A takes whatever phase it gets, and channel B is slipped onto channel A's phase
as the clock and reset plan describes.

Checking
--------

``flow/check_pins.py LPF PORTS`` reads the constraint file, the Trellis ``iodb.json`` and
the top-level port list, taken from a Yosys JSON netlist (``rtsa_top``) or from
``rtl/rtsa_top.sv``. It fails on a port without a site or I/O standard, a site outside
CABGA381, a port in a bank other than the plan's, a bank that mixes 2.5 V and 3.3 V
standards, an LVDS port on a complement pin or without termination, a pin taken twice
(complements included), a DCO or RXC away from a PCLKT pin of its bank, an oscillator away
from a PLL input, and a missing FREQUENCY constraint on any of the design's clocks.
``tests/cases/pins/bad.lpf`` holds one instance of each fault and must fail.
