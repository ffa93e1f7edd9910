Laoag-DP floorplan and power grid
=================================

The chip is one flat level with ten SRAMs in a 64-pad ring. This note derives
the sizes, margins and pitches that the layout scripts in ``flow/`` use. The
figures come from the first layout of the full netlist (``LANES`` = 3), run
``place_port_regions`` in ``runs/``.

Die and core
------------

The floorplan step computes the core from the synthesized netlist, so the
core follows the logic as it changes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area of the netlist
     - 903,386 um2
   * - Macro area (eight 2048x64, one 1024x64, one 512x64)
     - 4,347,117 um2
   * - Target utilization over cells and macros
     - 52%
   * - Core
     - 3,175.20 um square
   * - Die
     - 3,853 um square
   * - Utilization at the floorplan
     - 52.1% (52.6% with the tie cells that the floorplan step adds)

The core side is the square root of the area over 0.52, rounded to the
nearest 30.24 um. That step holds a whole number of rows (3.78 um) and of
sites (0.48 um), so the core stays square and loses nothing to snapping, and
the utilization stays within 1% of the target.

Each side of the die needs 337.5 um outside the core: 70 um for the seal ring
and its gap to the bond pads, 70 um of bond pads, 180 um of pad cells and 17.5 um for the
core ring. The core's lower left corner is rounded up onto the site and row
grid (337.92 um and 340.2 um), so the Metal1 to Metal5 tracks, which start at
the die origin with pitches of 0.48 um and 0.42 um, line up with the rows. The
die is rounded up to whole microns for the 1 um pad sites. The margins are
then 337.92 um (west), 340.2 um (south), 339.88 um (east) and 337.6 um
(north).

Pad ring
--------

The pad list gives each pad its side and its place on the side, counted
counter-clockwise from the north end of the west side. Each side has 16 places
at a pitch of (3,853 - 2 x 320) / 16 = 200.81 um, so an 80 um pad leaves a gap
of about 120 um, which I/O fillers close. The fillers keep the ring's supply
rails unbroken and keep supply pads from abutting. ``clk`` is the first place
of the south side. Every pad gets a 70 um bond pad on its outer edge, since the
kit's pad cells have no bond opening. The four corner cells are instances of
the netlist and are placed by the script rather than made anew.

A signal port is one Metal5 pin over its bond pad. A supply port has such a pin
on every one of its bond pads (8 for ``VDD``, 8 for ``VSS``, 6 each for
``IOVDD`` and ``IOVSS``), so the IR analysis feeds each rail from all of its
supply pads, as the package does.

The bond pads abut their pad cells. The kit's recommended rule Pad.fR asks
for 7 um of metal past a pad opening, and the pad cell gives 3 um before its
IOVSS ring, so every bond pad carries Pad.fR markers on Metal2 to TopMetal2
(970 in run ``signoff_decap``). The sign-off notes these markers of the kit's
bond pad against its own pad cell and does not count them. The recommended
rule stays unmet at the pads. A bond pad moved 4 um out and joined to its pad
cell by metal of its full width would meet it, but that needs a bond pad cell
of our own, and we keep the kit's.

Macros
------

The eight 2048x64 strips stand turned by 90 degrees, 626.7 um wide and
784.48 um tall, in two rows of four. In each row the first and third strips
are turned with their pins east and the second and fourth with their pins
west, so each row forms two facing pairs around channel A (west) and channel B
(east). The bit order along the two pin edges of a pair matches.

.. list-table::
   :header-rows: 1

   * - Row
     - Channel A, west strip
     - Channel A, east strip
     - Channel B, west strip
     - Channel B, east strip
   * - North
     - hist0
     - hist1
     - hist2
     - hist3
   * - Middle
     - near0
     - near1
     - far
     - eq

The delay line (1024x64) and the call state (512x64) stand mirrored on the
south edge, pins north, side by side in the middle of the core.

Channel width
-------------

A channel carries the buses of four bank interfaces to the south band: two
tap banks and, above them, two history banks. Counting the nets that leave
each bank interface in the netlist gives 152 for a tap bank and 108 for a
history bank, so the mouth of each channel carries 2 x 152 + 2 x 108 = 520
nets. They run north-south on Metal2 and Metal4, with 2 / 0.48 = 4.17 tracks
per micron together. With 30% of the tracks held back for the router (the
global routing adjustment) a channel needs 520 / (4.17 x 0.7) = 178 um. We
take 220 um, which leaves about a fifth for the bank interfaces' own pin
access and for clock and reset wiring.

The remaining width, 3,175.2 - 4 x 626.7 - 2 x 220 = 228.4 um, is split evenly
into a 76 um band west of the first column, between the two pairs, and east of
the last column. The north row keeps a 40 um margin below the core's north
edge, so that the north pads' wires reach the channel mouths, and a 60 um gap
above the middle row for wires between the channels. The middle row's bottom
edge is then 1,506 um above the core's south edge.

Keep-outs
---------

- Each macro is covered by a hard placement blockage with a 10 um halo, and
  2 um on its pin edge so that the bank interface registers can stand at the
  pins.
- The gap between the two pairs of strips, the gap between the rows and the
  margin above the north row (but for the SPI corner) hold no cells. They
  carry wires between the channels and to the north pads, and cells placed
  there overflowed global routing (run ``grt_gaps``).
- Each channel, from the middle row's pin edges to the north row's top, is
  under a partial blockage of 50% density, so that only the bank interfaces
  and a little other logic settle there and the buses keep their tracks.
- The serial ports' pad-side registers are held in regions next to their
  pads: the PCM registers on ``pcm_clk`` in the band west of the strips and a
  300 um block below near0, the SPI registers on ``spi_sck`` and the gates
  that make their reset in the north 400 um of the band east of hist3 and
  above hist3, and the host port's output registers in the band
  east of the strips and a block below eq. The SPI frame state must be near
  its pads, because ``spi_cs_n`` resets it only 5 ns before the next rising
  ``spi_sck`` edge.

Power grid
----------

A ring on TopMetal1 and TopMetal2 sits between the pad ring and the core and
takes its supply from the VDD and VSS pads (8 of each, on the west, south and
east sides). Vertical TopMetal1 and horizontal TopMetal2 straps cover the
core, and the Metal1 rails of the rows reach TopMetal1 through stacked vias.

.. list-table::
   :header-rows: 1

   * - Item
     - Layer
     - Width
     - Pitch or spacing
   * - Core ring, each net
     - TopMetal1 and TopMetal2
     - 5 um
     - 2 um between nets, 2.5 um from the core
   * - Straps
     - TopMetal1 (vertical), TopMetal2 (horizontal)
     - 5 um
     - 89.92 um a net
   * - Rails
     - Metal1
     - 0.44 um
     - every row

The ring takes 2.5 + 5 + 2 + 5 = 14.5 um of the 17.6 um that the narrowest
side leaves between the core and the pad ring.

The strap pitch follows from the drop budget of 3% of 1.2 V, 36 mV, on each
rail. We take the workload's upper estimate of 150 mW, 125 mA on each rail,
and give 24 mV to the mesh and the rest to the ring and pad connections. The
north side has no supply pads, so in the worst case the vertical straps feed
the core from the south alone. A uniformly loaded sheet of sheet resistance
R fed along one edge drops I x R / 2, so the TopMetal1 straps (0.021 ohm per
square) need a pitch-to-width ratio of at most 2 x 0.024 / (0.125 x 0.021) =
18. Straps 5 um wide at 89.92 um give 18, which is 23.6 mV. The TopMetal2
straps, fed from the west and east, drop I x R / 8 = 4.1 mV at the same ratio.
The Metal1 rails drop well under 1 mV between straps at this pitch.

The pitch is also a whole number of the SRAMs' supply stripe pitch (8 x 11.24
um). The turned strips' Metal4 stripes run east-west under the TopMetal1
straps, which reach them by stacked vias, and Metal5 over a strip carries only
the via landings. The south macros stand unturned, so their stripes run
north-south under the straps. Those macros are shifted by less than a strap
pitch until the VDD straps lie over their VDDARRAY! stripes. The VSS straps
lie 39.34 um (3.5 stripe pitches) east of the VDD straps and so fall on VSS!
stripes. A first grid with Metal5 straps across the south macros lost every
Metal4 to Metal5 via in the grid generator and left both macros unconnected
(run ``pdn_south_macros``).

Seal ring and fill
------------------

The sign-off GDS is the flow's merged GDS with the kit's seal ring and our fill
added under the top cell ``laoag_dp``. ``make gds`` writes it as
``6_final_sealed.gds`` beside the flow's ``6_final.gds``, which stays as the
flow wrote it. Sign-off reads the sealed file together with ``6_final.def``.
The stage adds shapes only, so every cell, wire and via of the GDS still
matches the DEF, and make runs it again after each new finish.

- The kit's ``sealring.py`` draws the ring to the ``DIEAREA`` of
  ``6_final.def``, so its outer boundary (EdgeSeal 39/4) is the die.
- ``scripts/metal_fill.py`` copies the ring under the top cell and fills the
  inside of the ring in 200 um tiles on four processes. Each row of fill shapes
  goes in as one array of a small fill cell.
- The script stops on a GDS that already holds a seal ring or fill, that has
  other top cells or shapes outside the die, or whose ring is not the die.

The ring lies between 25 um and 36.4 um inside the die edge (53.2 um at its
45 degree corners). The bond pads start 70 um inside the edge, 33.6 um from
the ring, which is more than the kit's 7.5 um (Pad.d) and the 25 um it
recommends for wire bonding (Pad.dR). The 70 um margin of "Die and core" holds
the ring, and the pad ring needs no change for it. The kit's DRC deck found no
marker on the ring alone at this die size.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shape and pitch
     - Kept from
   * - Activ with GatPoly
     - 3.9 x 4.7 um Activ crossed by a 4.3 x 1.4 um GatPoly bar, 5.2 um
       pitch, then 1.6 um Activ squares at 2.2 um in what is left
     - every cell outline, 1.2 um from Activ, GatPoly, Cont, pSD, nSD:block,
       SalBlock, TRANS and NWell edges, 1.6 um from PWell:block, 11.5 um from
       bond pads, 5 um from the ring
   * - Metal1
     - 3.6 um squares at 5 um, then 1.2 um squares at 1.89 um
     - 0.43 um from Metal1, 1.1 um from TRANS, the SRAMs and the pad ring
   * - Metal2, Metal3
     - 4.0 um squares at 5 um, then 1.0 um squares at 1.43 um
     - as Metal1
   * - Metal4
     - 3.2 um squares at 5 um, then 1.0 um squares at 1.43 um
     - as Metal1
   * - Metal5
     - 3.2 um squares at 5 um, then 1.0 um squares at 1.43 um
     - as Metal1, but the SRAMs (which have no Metal5) take fill
   * - TopMetal1, TopMetal2
     - 8 um squares at 11.2 um
     - 3.2 um from the same layer, 5 um from TRANS, the pad ring

The pad ring's cells and bond pads are kept 3.5 um clear of all fill, because
sign-off counts a marker of a kit's cell against any shape of ours within 3 um.
The SRAMs take no fill below Metal5, since their own Metal1 to Metal4 lie
between 38% and 49%.

The kit's DRC deck, main and extra rules without density, found no marker on
the fill in clips of 300 to 700 um of the placed and the routed layouts (a
chip corner with ring and pads, the east pad ring, the south logic band, an
SRAM corner and a channel). Markers at a clip's cut edges were set aside. On
the whole filled chip, the sign-off's main rules and density rules found no
counted marker (run ``signoff_clock``). The extra rules were not run on the
whole chip.

Run ``gds_fill`` took the present tree to ``6_final.gds`` in a build folder
of its own (die 3,853 um, 4.5 minutes for the whole flow on four threads) and
filled it. The fill took 4.6 minutes on six processes (5.6 minutes through
``make gds`` on four, with the machine loaded) and added 3.95 million fill
shapes. The densities below were summed over 400 um tiles, with windows of
2 x 2 tiles. On the placed layout the same sums gave exactly the kit's global
figures and its lowest Activ window.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global limit
     - 800 um window limit
     - Routed, without fill
     - Routed, filled
     - Filled, windows
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - 29.39%
     - 35.82%
     - 23.16 to 44.92%
   * - GatPoly
     - 15% or more
     - none
     - 14.15%
     - 15.97%
     - 8.95 to 22.80%
   * - Metal1
     - 35 to 60%
     - 25 to 75%
     - 28.20%
     - 38.17%
     - 31.74 to 44.10%
   * - Metal2
     - 35 to 60%
     - 25 to 75%
     - 16.97%
     - 36.40%
     - 27.22 to 55.09%
   * - Metal3
     - 35 to 60%
     - 25 to 75%
     - 30.12%
     - 49.65%
     - 25.38 to 62.59%
   * - Metal4
     - 35 to 60%
     - 25 to 75%
     - 31.53%
     - 46.78%
     - 29.41 to 55.00%
   * - Metal5
     - 35 to 60%
     - 25 to 75%
     - 17.67%
     - 45.80%
     - 30.93 to 52.96%
   * - TopMetal1
     - 25 to 70%
     - none
     - 23.61%
     - 46.73%
     - 36.31 to 54.22%
   * - TopMetal2
     - 25 to 70%
     - none
     - 19.60%
     - 42.92%
     - 34.81 to 48.96%

With fill alone the Activ windows over the logic band along the south edge
stayed under 25% (AFil.g2), because the rows there held mostly fill cells,
whose own Activ is 10% to 17% of their area, and fill may not lie over a cell.
The flow therefore closes the row gaps with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` (38% and 34% Activ) after global routing and before
detailed routing, where they stay clear of rule M1.b. Every row gap closed
with decap took the lowest window to 34.93% but doubled the shapes that the
decks read flat, so every second decap cell along a row is taken out again
and its gap is closed by fill cells after routing. The chip then holds
168,629 decap cells (2.10 mm2). The sums for the sealed GDS of run
``signoff_decap`` are below, next to those of ``gds_fill``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global limit
     - 800 um window limit
     - Without decap, filled
     - With decap, filled
     - With decap, windows
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - 35.82%
     - 38.62%
     - 31.99 to 45.38%
   * - GatPoly
     - 15% or more
     - none
     - 15.97%
     - 18.11%
     - 9.36 to 29.53%
   * - Metal1
     - 35 to 60%
     - 25 to 75%
     - 38.17%
     - 39.21%
     - 34.05 to 44.27%
   * - Metal2
     - 35 to 60%
     - 25 to 75%
     - 36.40%
     - 36.43%
     - 27.33 to 55.08%
   * - Metal3
     - 35 to 60%
     - 25 to 75%
     - 49.65%
     - 49.42%
     - 25.11 to 62.59%
   * - Metal4
     - 35 to 60%
     - 25 to 75%
     - 46.78%
     - 46.74%
     - 29.28 to 54.98%
   * - Metal5
     - 35 to 60%
     - 25 to 75%
     - 45.80%
     - 45.78%
     - 30.28 to 52.96%
   * - TopMetal1
     - 25 to 70%
     - none
     - 46.73%
     - 46.73%
     - 36.31 to 54.22%
   * - TopMetal2
     - 25 to 70%
     - none
     - 42.92%
     - 42.92%
     - 34.81 to 48.96%

Every sum is within its limits. The lowest Metal3 window, 25.11%, has the
least margin.

The kit's density deck is slow on this die. On the placed layout without fill
it took 161 minutes on four threads, and 96 minutes on two with fill, most of
it in the Metal1 windows. Sign-off allows it 180 minutes, twice that with
``patience = 2``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
   * - Floorplan
     - routing layers Metal1 to Metal5, tracks at 0.48 um across and 0.42 um
       up, global routing adjustment 0.3 (0.5 on Metal1 at global route)
   * - Placement
     - target density 0.45, timing-driven and routability-driven global
       placement, no port buffers (the pads drive the ports)
   * - Detailed route
     - decap cells in every second row gap beforehand (``flow/decap.tcl``),
       fill cells without decap after it, then the nets of
       ``flow/route_eco.tsv`` routed again on the routed database

Limits
------

- The drop figures above are estimates from the model. The sign-off drop
  check, with the workload's power and every supply pad as a feed, is in the
  run records.
- The channel count holds for the present bank interfaces. A change of the
  lane count or of the bank interface's buses changes it.
- Metal5 over the south macros is taken by the long via landings under the
  straps, so no signal crosses those two macros east-west.
