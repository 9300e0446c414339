.. ------------------------------------------------------------------------------
.. revb_eco.rst           Layout ECOs of revision B and their cell count
.. ------------------------------------------------------------------------------

==================================
ECO Count Run Record
==================================

1. Runs
=======

``make revb eco-count`` applied the RTL patches of ``eco/`` to a copy of the
frozen RTL, synthesized the copy as the reference of each level, made the
netlist patches of the routed netlists of revision A (``eco/eco1_netlist.py``
for the slice, ``eco/netlist_patch.py`` for the top), turned each into a list
of database edits (``eco/netlist_edits.py``), and ran the ECO stage
``flow/eco.tcl`` on revision A's final databases of the Third Sign-off run.
The stage adds and removes the cells and pins of the edit list, places each
new cell at the centre of the cells that it connects to, legalizes with every
revision A cell locked, repairs the new cells alone, routes the touched nets
again, fills, and writes the database, DEF, netlist and chain report. It took
under a minute a level. Revision B's slice views and abstract come from the
slice's ECO database, and the top's ECO reads them.

2. Counts
=========

``scripts/eco_count.py`` compares each ECO's DEF with revision A's, filler
and tap cells aside, and fails when the cells added, moved or resized exceed
1% of revision A's. A removed cell is reported, not counted, since the
specification limits the cells that an ECO adds or moves. The check fails on
its own test layouts, in which 2% of the cells have moved (``make
eco-count-bad``, run in CI).

=====  ===========  =====  =======  =======  =====  =====  =======
Level  Revision A   Added  Removed  Resized  Moved  Limit  Verdict
=====  ===========  =====  =======  =======  =====  =====  =======
slice  34,775       262    98       0        0      347    PASS
top    20,692       36     0        0        0      206    PASS
=====  ===========  =====  =======  =======  =====  =====  =======

These are the counts with the chains balanced (section 5, working build at
commit 9f31157); before it they were 257 and 36. The slice's 262 cells are
the patch's 257 and 5 buffers of the stage's setup repair. The patch's 257
cells are 24 scan flops for bit 3 of each lane's increment,
and 233 gates of the lanes' adders (ECO 1 Netlist Patch run record). The 98
removed cells are the inverters that fed ``stage2_hits`` and the old carries
into bit 4. The top's 36 cells are 9 scan flops (the eight groups' pass flags
and the staged group's flag) and 27 gates (section 4 gives the first patch,
which the repair of the new cells had given one buffer more). Every new flop takes the clock net of a revision A register
of its unit; its place in the scan chains is chosen for their balance
(section 5).

3. Timing of the ECO stages
===========================

The stage's own extraction gave the slacks below, in ps, against revision A's
final stage.

=====  ============  ============  ===========  ===========
Level  Setup SS, A   Setup SS, B   Hold FF, A   Hold FF, B
=====  ============  ============  ===========  ===========
slice  +44.6         +20.5         +7.7         +7.6
top    +42.8         +34.5         -6.0         -6.4
=====  ============  ============  ===========  ===========

The top's hold figure is the flow's own estimate on a clk_rd input port,
where the sign-off's extraction gives +0.6 ps for revision A (Third Sign-off
run record). The router left no violation in either ECO.

The first layout of each ECO missed setup, and each was fixed at its cause:

- ECO 1 as a combinational increment in stage 2 missed by 80 ps at SS on the
  path from ``stage2_marks`` through the new adder and the lane adder's carry
  chain. The increment is now formed from stage 1's registers and registered
  in stage 2 (design review B6).
- ECO 2 with the staged group's flag read through an 8-way select in
  ``P_DECIDE`` missed by 209 ps, and by 140 ps once the select was read a
  cycle ahead, because the generator rebuilt the flag's cone in series with
  the freeze logic. The generator now tries a new register's output before
  any net of new logic, and never reuses a net that the net it replaces
  drives (it had made a loop there, and run without end). One OR gate now
  joins the new flag to the freeze. Repair of the new cells alone then took
  the slack from -29.2 to +36.9 ps.

4. What was not checked
=======================

Both revisions' sign-off runs judge the layouts (Revision B Sign-off run
record). No ECO reused a spare gate: the spare kits hold no full adder, and
ECO 2's gates came out of the generator, which picks cells of its own.

The generator's signatures are not a proof. The sign-off run of
revision B's top found the next states of the eight ``passed_before`` flags
different from the synthesized netlist and from the RTL, while
``passed_staged`` and every other register passed. The flags' clear on
``pass_begin`` needs one exact command word from the event input, which no
random pattern forms, so every net that differs from revision B's only while
``pass_begin`` is high had the same signature. The patch took
``u_ev_in._0793_``, an OR of 24 bits of ``pin_data``, for the complement of
``pass_begin`` in the flags' write term, and for each group's hold term a net
of revision A without the clear. The flags therefore kept their value across
the start of a pass, so a group could freeze after one passing iteration.

The generator now proves every endpoint that its patch reaches against
revision B's netlist, with ABC's SAT solver on the two cones, and adds each
counterexample to its patterns before it patches again. It no longer reuses
a net whose signature is constant. On the same netlists the first round left
``passed_before[6]`` different, and the second proved all 85 endpoints. That
patch was laid out by the ECO stage in a separate build, and the sign-off's
equiv check passed on it. The figures of both patches are compared below.

==================================  ============  ============
Figure                              First patch   Proved patch
==================================  ============  ============
Endpoints proved by the generator   none          85 of 85
Cells added by the patch            36            36
Cells after the stage's repair      37            36
Setup slack at SS, ECO stage        +36.9 ps      +34.5 ps
Hold slack at FF, ECO stage         -6.1 ps       -6.4 ps
Registers differing, equiv check    8 of 4,951    0 of 4,951
==================================  ============  ============

The proved patch was then made in the build (``make revb-top``), and the
Revision B Sign-off run record judges it. The generator proves only the endpoints that
its patch reaches, so an RTL change that no random pattern shows at an
endpoint is still left to the sign-off.

5. Chain balance
================

The floorplan check wants the chains of one clock within one flop of each
other. The first ECOs linked each new flop right after the register whose
clock it took, and the partners of many lanes lie on the same chains, so the
slice's chains came out 954 to 962 flops long and the top's clk_cal chains
520 to 528.

``eco/scan_balance.py`` now chooses each new flop's link. It traces the chains
of revision A's routed netlist (through buffers and inverters, and through
each slice from ``scan_in[k]`` to ``scan_out[k]`` at the top), gives each chain
of the flop's clock as many places as bring it to the group's longest length
after the ECO, and fills the places by a least-cost assignment. The cost of a
place is the new scan wiring: the distance from the flop's expected place (the
centre of its lane's stage 2 flops in the slice, its clock register at the
top) to the register that it follows and to that register's successor, with
a penalty of 1 mm for a register outside the flop's unit. Only registers whose
output drives the next scan input directly can be followed, and the n-th place
on a chain costs its n-th best link, so no chain takes more flops than it has
such registers. The clock stays as before, the leaf of the lane's register.
The slice's patch checker now also fails when its chains differ by more than
one flop. Unit tests of the tracer and the assignment run in CI
(``tests/eco``).

=====================  ==========================  ==========================
Chains                 First ECO                   Balanced
=====================  ==========================  ==========================
slice, 8 on clk_cal    961 959 954 954 954 954     957 on each
                       958 962
top, 8 on clk_cal      520 521 523 528 520 521     522 522 522 522 522 522
                       521 521                     522 521
top, 2 on clk_rd       386 386                     386 386
=====================  ==========================  ==========================

The costliest new link in the slice is 53.9 um of wiring (bank 3's
``stage2_carry[1]`` after ``stage2_marks[11]``); at the top it is 69.8 um
within ``u_converge``, and 39.2 um plus the unit penalty for
``passed_before[3]``, which goes after a register of ``u_hit_dist`` on chain 6,
since the chains that hold ``u_converge`` have places for only eight of the
nine flops (the full list is in each level's ``patch.txt``).

The first balanced layout of the slice had 477 new cells. Its new link into
``g_bank[1].u_bank.stage2_carry[3]`` showed +3.5 ps of hold at FF on
placement estimates, under the stage's 5 ps margin, and the hold repair put
214 buffers on nets between revision A's cells, mostly in ``u_cdu``, whose
cells were held but whose nets were not. The stage now holds every net that
the edits did not touch, so only new nets are repaired: the slice then took
5 setup buffers and no hold buffer, and the top none.

=====  ============  ============  ============  ============
Level  Setup SS, A   Setup SS, B   Hold FF, A    Hold FF, B
=====  ============  ============  ============  ============
slice  +44.6         +23.5         +7.7          +6.8
top    +42.8         +36.1         -6.0          -6.1
=====  ============  ============  ============  ============

Those are the stage's own slacks in ps with the chains balanced (the top's
hold is the same clk_rd input port as in section 3). Both ECO stages left no
routing violation. The chain trace and shift simulation of
``scripts/scan_shift`` passed on both balanced netlists (957 on each slice
chain; the top's ten chains through the slices' revision B chains). The
sign-off's shift mode times every new link; its figures are in the Release
1.0 run record.
