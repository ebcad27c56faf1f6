Runs
====

Every run that decided something has a record in this folder. Timing is read at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets and 28 ps of setup uncertainty. Before clock tree synthesis the clock is ideal and wires are estimated from the placement. WNS and TNS count violations only, so the worst slack is given beside a WNS of 0. The runs of the add-compare-select unit alone are kept in the record ACS unit timing.

=======  =========  ==========  ===========  ==========  ========  =========  ========  =======  ==========  ======================
Run      Level      RTL         Stage        WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC      Area (um2)  Record
=======  =========  ==========  ===========  ==========  ========  =========  ========  =======  ==========  ======================
tile-0   mlse_tile  5 engines   synthesis    not read    not read  not read   not run   not run  7,410.6     Tile placement
tile-1   mlse_tile  56bfd3c     placed       0 (+53.3)   0         -10.4      0         not run  5,246.6     Tile placement
tile-2   mlse_tile  56bfd3c     placed       0 (+55.1)   0         -10.4      0         not run  5,253.9     Tile placement
top-0    mlse_top   56bfd3c     synthesis    not read    not read  not read   not run   not run  2,191.1     Tile placement
top-1    mlse_top   56bfd3c     floorplan    not read    not read  not read   not run   not run  not read    Tile placement
top-2    mlse_top   56bfd3c     placement    not read    not read  not read   not run   not run  not read    Tile placement
=======  =========  ==========  ===========  ==========  ========  =========  ========  =======  ==========  ======================

The area of a synthesis run is the netlist's cell area. That of a placed run includes the tap cells. The top's area is its own logic, with the tiles as black boxes. Run tile-0 was made on an uncommitted version of the RTL at five engines a tile, and is kept only for its cell count. Run tile-1 had the transmit-bus pins on M4 and M6 and tile-2 on M4 alone. Runs top-1 and top-2 are the top's flow on the views of tile-1 and tile-2, stopped at the floorplan and at scan stitching.
