pdn_south_macros: supply hookup of the south macros
===================================================

The first grid crossed the unturned delay line and call state macros with
horizontal Metal5 straps in a macro grid, joined to their north-south Metal4
supply stripes below and to the TopMetal1 straps above. The grid generator
removed every Metal4 to Metal5 via in that grid, and the layout tool's supply
check then found both macros cut off:

::

   [WARNING PDN-0195] Removing 24 via(s) between Metal4 and Metal5 at (1048.1600 um, 370.2000 um) for VDD
   [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 4 block pins.

The failed via report gave the reason ``Ripup`` for all of them. Wider straps,
a single cut, a fixed via rule and other macro orientations all gave the same
result, and so did openroad on the same floorplan, read as DEF. The vias stayed
only when no TopMetal1 strap crossed the macro, so the fault lies in how the
generator joins a macro grid's own straps to the core grid's straps above them.

The turned strips did not have the problem: their stripes run east-west under
the TopMetal1 straps, and a macro grid with a Metal4 to TopMetal1 connection
alone reached them.

Fix
---

The south macros now use the same connection. Their stripes run north-south,
parallel to the straps, so the straps must lie over them:

- The strap pitch is 89.92 um, eight times the 11.24 um stripe pitch.
- VSS straps stand 39.34 um (3.5 stripe pitches) east of the VDD straps.
- The macro placement shifts each south macro by less than a strap pitch until
  the VDD straps lie over its VDDARRAY! stripes, by a phase read from the
  macro's own pin shapes.

.. list-table::
   :header-rows: 1

   * - Grid
     - Vias removed
     - Macros cut off
   * - Metal5 straps in a macro grid
     - over 1,000 (message limit reached)
     - 2 of 10
   * - TopMetal1 straps over the stripes
     - 0
     - 0 of 10

Unchecked
---------

The via stacks under the straps are long (2.7 um by the macro's height) and
take Metal5 over the south macros. Their drop and their DRC are not yet
checked; the grid's drop has only the estimate in the floorplan note.
