Pin plan
========

The image uses 110 of the 259 pins of the LFE5U-85F-7 in the CABGA554
package. All 37 LVDS pairs sit on the left and right edges at 2.5 V, where the
backplane connectors land: 32 lane inputs, the four candidate outputs and the
bunch clock. Ethernet and the sensor bus use the top edge, the board controls
the bottom edge, and the SPI flash the configuration pins of bank 8. The other
149 pins are left unassigned.

Every pin, bank and pair partner below is taken from the Trellis database of
the LFE5U-85F. ``tools/check_pins.py`` checks the LPF against that database,
against the port list of ``trigger_top`` and against the rules of this note,
and with ``--doc`` it also compares the pin table below with the LPF.

Banks
-----

The "Used" column counts both pins of a pair.

====  ======  =====  ====  =========  =====================================================
Bank  Edge    VCCIO  Used  Available  Use
====  ======  =====  ====  =========  =====================================================
7     left    2.5 V  16    32         lanes 0 to 7
6     left    2.5 V  21    48         lanes 8 to 15, bunch clock, BC0, L1A, 25 MHz oscillator
2     right   2.5 V  16    32         lanes 31 to 24
3     right   2.5 V  25    48         lanes 23 to 16, crystal, candidate pairs 0 to 3
0     top     2.5 V  15    32         RGMII, MDIO, PHY reset
1     top     3.3 V  2     40         sensor I2C
4     bottom  3.3 V  12    14         board reset, BUSY, reboot line, LEDs, slot number
8     config  3.3 V  3     13         SPI flash
====  ======  =====  ====  =========  =====================================================

Bank 4 has only 14 pins in this package, so the board controls leave two free
(AB26 and AA26). Any later board signal at 3.3 V goes to bank 1.

Lanes and candidate pairs
-------------------------

Each lane takes the A/B pair of its own group of four pins, one lane per group,
in pin order:

- Lanes 0 to 15 run down the left edge, lane 0 on C2 at the top of bank 7 and
  lane 15 on W4 in bank 6.
- Lanes 31 to 16 run down the right edge, lane 31 on C25 at the top of bank 2
  and lane 16 on W23 in bank 3.

Lanes 0 and 31 therefore sit at the two top corners and lanes 15 and 16 at the
bottom, which matches the folded processing array and keeps the phi seam as
short as any other neighbour link.

The LPF locates each LVDS port on the true pin of its pair (PIO A, or PIO C for
the bunch clock). The complement pin comes with it and must not be used by
anything else. Every LVDS input has the on-chip 100 ohm termination enabled
(``DIFFRESISTOR=100``). The Trellis database has this setting only on PIO A and
C of the left and right banks, which is where all 33 input pairs are, so the
board needs no termination resistor at the FPGA.

True LVDS drivers exist only on PIO A of the A/B pairs of the left and right
banks. The database has no LVDS output on the top and bottom banks (only the
emulated LVDS25E) and no LVDS input there either. The four candidate pairs use
the A/B pairs of the four lowest groups of bank 3 (T24, P25, V26, V24), next
to the sorter and the output side in the floorplan. They must be terminated
with 100 ohm at the receiver.

Clock pins
----------

- The bunch clock is an LVDS pair on H2/H1 (PCLKT6_0), a primary clock input of
  the left edge. It reaches the centre clock multiplexers and the DCSC without
  fabric routing. It sits in the middle of the left edge, between lanes 7 and
  8, and BC0 and L1A (K3, L3) are next to it, so the three timing-system
  signals leave the connector together.
- The crystal oscillator (40.08 MHz, LVCMOS 2.5 V) drives H25 (PCLKT3_0), the
  same kind of pin at the same height of the right edge.
- PLL_UL and PLL_UR take their reference from the DCSC output over the global
  network, not from their dedicated input pins. Those pins (C2/C1 and C25/C26)
  therefore carry lanes 0 and 31.
- The 25 MHz Ethernet oscillator (LVCMOS 2.5 V) drives W2 (LLC_GPLL0T_IN), the
  dedicated input of PLL_LL. The bus clock then depends on neither the global
  network nor the timing system, which the clock supervisor relies on.
- The RGMII receive clock enters on A12 (PCLKT0_0) of bank 0.
- PLL_LR is spare. Its input pins W25 and W24 stay free.

Edge clocks need no pins. On each side the PLL drives an ECLKBRIDGECS and its
bridge ECLKSYNCB, which feed the edge clock trees of both banks of that side.
The clock and reset plan gives the details.

Pin table
---------

The complement is the N side of a differential pair. An empty termination
means none inside the FPGA.

============= ==== ========== ==== ===== ======== =========== ============================
Port          Pin  Complement Bank VCCIO Standard Termination Function
============= ==== ========== ==== ===== ======== =========== ============================
lane_in[0]    C2   C1         7    2.5   LVDS     100 ohm     lane 0, phi 0
lane_in[1]    D4   D3         7    2.5   LVDS     100 ohm     lane 1, phi 1
lane_in[2]    D2   E1         7    2.5   LVDS     100 ohm     lane 2, phi 2
lane_in[3]    F2   F1         7    2.5   LVDS     100 ohm     lane 3, phi 3
lane_in[4]    F5   F4         7    2.5   LVDS     100 ohm     lane 4, phi 4
lane_in[5]    J6   K6         7    2.5   LVDS     100 ohm     lane 5, phi 5
lane_in[6]    K5   J4         7    2.5   LVDS     100 ohm     lane 6, phi 6
lane_in[7]    K4   L4         7    2.5   LVDS     100 ohm     lane 7, phi 7
lane_in[8]    H3   J3         6    2.5   LVDS     100 ohm     lane 8, phi 8
bunch_clk     H2   H1         6    2.5   LVDS     100 ohm     bunch clock, 40.08 MHz
lane_in[9]    K2   J1         6    2.5   LVDS     100 ohm     lane 9, phi 9
bc0           K3              6    2.5   LVCMOS25             orbit marker
l1a           L3              6    2.5   LVCMOS25             level-1 accept
lane_in[10]   L2   M1         6    2.5   LVDS     100 ohm     lane 10, phi 10
lane_in[11]   N1   N2         6    2.5   LVDS     100 ohm     lane 11, phi 11
lane_in[12]   P4   P5         6    2.5   LVDS     100 ohm     lane 12, phi 12
lane_in[13]   R4   T5         6    2.5   LVDS     100 ohm     lane 13, phi 13
lane_in[14]   V4   U5         6    2.5   LVDS     100 ohm     lane 14, phi 14
lane_in[15]   W4   V6         6    2.5   LVDS     100 ohm     lane 15, phi 15
eth_osc_clk   W2              6    2.5   LVCMOS25             Ethernet oscillator, 25 MHz
lane_in[31]   C25  C26        2    2.5   LVDS     100 ohm     lane 31, phi 31
lane_in[30]   D23  D24        2    2.5   LVDS     100 ohm     lane 30, phi 30
lane_in[29]   D25  E26        2    2.5   LVDS     100 ohm     lane 29, phi 29
lane_in[28]   F25  F26        2    2.5   LVDS     100 ohm     lane 28, phi 28
lane_in[27]   F22  F23        2    2.5   LVDS     100 ohm     lane 27, phi 27
lane_in[26]   J21  K21        2    2.5   LVDS     100 ohm     lane 26, phi 26
lane_in[25]   K22  J23        2    2.5   LVDS     100 ohm     lane 25, phi 25
lane_in[24]   K23  L23        2    2.5   LVDS     100 ohm     lane 24, phi 24
lane_in[23]   H24  J24        3    2.5   LVDS     100 ohm     lane 23, phi 23
crystal_clk   H25             3    2.5   LVCMOS25             local crystal, 40.08 MHz
lane_in[22]   K25  J26        3    2.5   LVDS     100 ohm     lane 22, phi 22
lane_in[21]   L25  M26        3    2.5   LVDS     100 ohm     lane 21, phi 21
lane_in[20]   N26  N25        3    2.5   LVDS     100 ohm     lane 20, phi 20
lane_in[19]   P23  P22        3    2.5   LVDS     100 ohm     lane 19, phi 19
lane_in[18]   R23  T22        3    2.5   LVDS     100 ohm     lane 18, phi 18
lane_in[17]   V23  U22        3    2.5   LVDS     100 ohm     lane 17, phi 17
lane_in[16]   W23  V21        3    2.5   LVDS     100 ohm     lane 16, phi 16
cand_out[0]   T24  U24        3    2.5   LVDS                 candidate pair 0
cand_out[1]   P25  P26        3    2.5   LVDS                 candidate pair 1
cand_out[2]   V26  U25        3    2.5   LVDS                 candidate pair 2
cand_out[3]   V24  W26        3    2.5   LVDS                 candidate pair 3
phy_reset_n   E8              0    2.5   LVCMOS25             PHY reset, active low
phy_mdc       D9              0    2.5   LVCMOS25             MDIO clock
phy_mdio      C9              0    2.5   LVCMOS25             MDIO data
rgmii_txd[2]  E10             0    2.5   LVCMOS25             RGMII transmit data 2
rgmii_txd[3]  D10             0    2.5   LVCMOS25             RGMII transmit data 3
rgmii_txd[0]  C10             0    2.5   LVCMOS25             RGMII transmit data 0
rgmii_txd[1]  B10             0    2.5   LVCMOS25             RGMII transmit data 1
rgmii_txc     A10             0    2.5   LVCMOS25             RGMII transmit clock
rgmii_tx_ctl  A11             0    2.5   LVCMOS25             RGMII transmit control
rgmii_rxd[2]  C11             0    2.5   LVCMOS25             RGMII receive data 2
rgmii_rxd[3]  B11             0    2.5   LVCMOS25             RGMII receive data 3
rgmii_rxd[0]  E11             0    2.5   LVCMOS25             RGMII receive data 0
rgmii_rxd[1]  D11             0    2.5   LVCMOS25             RGMII receive data 1
rgmii_rxc     A12             0    2.5   LVCMOS25             RGMII receive clock
rgmii_rx_ctl  A13             0    2.5   LVCMOS25             RGMII receive control
i2c_scl       B13             1    3.3   LVCMOS33             sensor I2C clock, open drain
i2c_sda       B14             1    3.3   LVCMOS33             sensor I2C data, open drain
board_reset_n AA22            4    3.3   LVCMOS33             board reset, active low
busy          AA23            4    3.3   LVCMOS33             readout BUSY
reboot_n      AB24            4    3.3   LVCMOS33             to PROGRAMN, open drain
led[0]        AA24            4    3.3   LVCMOS33             LED, bus PLL locked
led[1]        AB25            4    3.3   LVCMOS33             LED, link sides running
led[2]        AA25            4    3.3   LVCMOS33             LED, all lanes locked
led[3]        AE25            4    3.3   LVCMOS33             LED, crystal mode
slot_id[0]    AD25            4    3.3   LVCMOS33             slot number bit 0
slot_id[1]    AF25            4    3.3   LVCMOS33             slot number bit 1
slot_id[2]    AE26            4    3.3   LVCMOS33             slot number bit 2
slot_id[3]    AD26            4    3.3   LVCMOS33             slot number bit 3
slot_id[4]    AC26            4    3.3   LVCMOS33             slot number bit 4
flash_miso    AD2             8    3.3   LVCMOS33             SPI flash data in
flash_mosi    AE2             8    3.3   LVCMOS33             SPI flash data out
flash_cs_n    AB2             8    3.3   LVCMOS33             SPI flash select
============= ==== ========== ==== ===== ======== =========== ============================

Dual-purpose pins
-----------------

Some pins of the plan have a second function that this design does not use:

- C2/C1 and C25/C26 are the dedicated inputs of PLL_UL and PLL_UR.
- K4/L4, H3/J3, K23/L23 and H24/J24 are primary clock pairs used as lanes 7,
  8, 24 and 23.
- K5, K2, K3, K22 and K25 are general-routing clock inputs used as data.
- N2 and N25 are the VREF pins of banks 6 and 3. No referenced standard is
  planned, so they serve as the complements of lanes 11 and 20.
- The RGMII receive pins of bank 0 occupy both primary clock pairs of that
  bank.
- AB2, AE2 and AD2 are the SN/CSN, D0/MOSI and D1/MISO configuration pins. The
  flash is read through them at configuration and by user logic afterwards.

Board notes
-----------

- The crystal and the 25 MHz oscillator must drive 2.5 V levels, because banks
  3 and 6 run at 2.5 V.
- The flash must be a 3.3 V part. Its clock is the dedicated configuration
  clock pin, which user logic drives through USRMCLK, so it has no LPF entry.
- ``reboot_n`` is open drain towards PROGRAMN and needs the board pull-up of
  that line. Pulling it low loads the golden image.
- The I2C lines are open drain and need pull-ups to 3.3 V on the board.
- Weak pull-ups inside the FPGA are set on ``board_reset_n``, ``slot_id``,
  ``phy_mdio`` and ``flash_miso``, and pull-downs on ``bc0`` and ``l1a``, so an
  open input reads as inactive.
- The Ethernet PHY must be strapped for RGMII with its receive clock delay on
  and its transmit clock delay off, because TXC already leaves the FPGA a
  quarter period after the data. RXD and RX_CTL must match RXC, and TXD and
  TX_CTL must match TXC, within 0.1 ns of trace delay (about 15 mm). The clock
  and reset plan gives the budget under RGMII timing.
- The RGMII transmit outputs use the fast slew rate. All other single-ended
  outputs keep the default drive and slew.

Idle states of the single-ended pins
------------------------------------

Every unit behind these pins is built. While a unit is idle or in reset its
pins are in the states below.

===================================  ==================================================================
Port                                 State
===================================  ==================================================================
``rgmii_txc``                        125 MHz from the 90 degree bus clock through ODDRX1F
``rgmii_txd``, ``rgmii_tx_ctl``      low while the MAC sends nothing
``phy_mdc``, ``phy_mdio``            MDIO master of the monitoring unit, idle without a host
                                     access (MDC low, MDIO released and pulled up)
``phy_reset_n``                      low while the bus domain is in reset, then high
``i2c_scl``, ``i2c_sda``             I2C master of the monitoring unit, released while idle
``flash_cs_n``, ``flash_mosi``       flash controller of the monitoring unit, deselected while
                                     idle, MCLK through USRMCLK
``busy``                             high while the processing domain is in reset or the
                                     derandomizer holds 6 or more records, low otherwise
``reboot_n``                         open drain, released unless the flash controller loads the
                                     golden image
``led``                              status, see below
``l1a``                              sampled by the readout on the processing clock
``rgmii_rxd``, ``rgmii_rx_ctl``      MAC receive, each through a DELAYG and an IDDRX1F
``slot_id``                          synchronized on the bus clock, read in SLOT_ID and used
                                     for the MAC and IPv4 addresses
===================================  ==================================================================

BUSY is asserted while the processing domain is in reset because no event can
be recorded then. The clock supervisor owns the DCSC select, and its control
register resets to automatic switch-over.

=======  =============================================================
LED      Lit when
=======  =============================================================
led[0]   the bus PLL is locked
led[1]   both link sides are geared and running on steady PLLs. It stays
         lit until a side starts its gearing again, at most 1.6 us after
         that side's LOCK falls
led[2]   every lane of both sides is locked
led[3]   the crystal is selected
=======  =============================================================

The LEDs follow the interface note, which the RTL implements. The lane lock
bits are bit 16 of the lane words in both hold registers of a side. An LED
output is driven high to light it.

Floorplan
---------

The full-size flow sets two regions before placement (``flow/floorplan.py``)
and places everything else freely:

==============  ========================  ================================================
Region          Tiles (x, y)              Reason
==============  ========================  ================================================
output side     100 to 125, 70 to 94      next to the candidate pairs at x 126, y 83 to 92
deskew          56 to 124, 60 to 80       its 16 block RAMs on the right half of row 70,
                                          which is otherwise empty, away from the spy's
                                          block RAMs on row 46
==============  ========================  ================================================

After placement and before routing (``flow/crossing_place.py``) the
registers of the short crossings are moved beside their partners. The
crossing reference toggle of each side stays next to its PLL, because
CLKOS2 reaches it on fabric routing, and its two samples and the two
registers behind them come within one tile of it. A tile there that holds
plain logic of other clocks is emptied for them, because a tile takes the
flip-flops of one clock setting only. The
``clk_bus`` sources of the side and processing reset synchronizers and the
bus-clock registers of both marks in the output side move to the free
places nearest their synchronizers. A flip-flop fed from the LUT of its
slice moves with that LUT.

With the HeAP placer the first register behind each IDDRX2F and the register
in front of each ODDRX2F are bound to the free tile nearest their pin. The
folded processing array of the plan is not imposed, because regions for the
block RAM units stall the static placer's final legalisation.
