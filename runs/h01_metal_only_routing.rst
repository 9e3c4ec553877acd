h01: routing a metal-only ECO on met1 to met3
=============================================

Release 1.1's routing session gives the router every changed net whole, with
every other net held as special wiring, on met1 to met4. Release 1.3.1 may
change no shape on met4, via3 or above, and every net keeps its released
wires. This run found how the router must be set up for that, on a trial
layout of release 1.3 (the spare flow's first draft, 316 groups) with the
status hold's edit (6 spares, 6 new nets, 8 nets that gain pins and 4 that
lose pins, 16 nets in all).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Nets that gain pins given to the router whole, top layer met3
     - The router routes anew any net with wire above its top layer: the
       copy of ``beat_x[2]`` that feeds a hold flop lost its met4 wires and
       159 more of its 179 shapes
   * - The same with top layer met4, global routes on met1 to met3
     - The released wires are kept (the router loads sound wires as they
       are), but new nets and new branches climb to met4: 12 met4 shapes on
       one new net, a new via3 on the reset net
   * - A branch net from the new pins to the nearest kept pin, the net's
       released wires held as special wiring
     - No access point for the kept pin, whose released contact (of its
       own net or of another) shuts it in
   * - The shapes above met3 moved to special wiring of the net itself
     - The router takes a net with special wiring as special and leaves it
       open (DRT-9828)
   * - Top layer met4, every routed net first (``-first_nets``), via3
       blocked over the whole die
     - 8,591 violations between held vias and the blockage
   * - Top layer met4, every routed net first, via3 blocked in rows of 2 um
       around the routed pins except beside the via3 already there
     - Every new shape on met1 to met3, every released wire kept, but a tie
       net routed again moved a released met3 wire of a net that gains a
       pin, which sign-off's routing check then found as a short
   * - As above, with the nets routed again whole in a second session
     - Clean: 0 violations, every released shape kept, 316 new shapes, all
       on met1 to met3

The cut met a second problem there. The router had run each group's tie net
over the pins it ties: a met1 wire over an li1 input pin, and through a
flop's met1 ``RESET_B``. Cutting the branch alone left that wire over the
reused pin, with no way in (no access point for the flop's ``CLK``). The cut
now also clears the net's wiring over a lost pin, with the stubs it leaves,
and lists the net to be routed again whole on met1 to met3. Its released
shapes must all lie on met1 to met3 for that, and both tie nets of the trial
did.

On the trial the ECO passed sign-off's frozen check (base layers, clock tree,
pins, outline and the masks of met4 and above, with the two hold flops as
new clock sinks), routing, antenna and equivalence with the patched RTL, and
gave 0 cells added, removed, moved or resized and 16 nets rerouted, the
edit's estimate. The hold flops joined the mask registers' clock leaf, whose
slew at typical was 134 ps, under the 150 ps aim. The trial layout's own
tree had an arm at 0.602 ns at ss, over the own clock slew check's 0.6 ns
limit, which is a matter of release 1.3's layout, not of the ECO.

The scripts are ``eco/hold/edit.tcl``, ``eco/hold/def_wires.py``,
``eco/hold/route.tcl`` and ``eco/hold/kept_wires.py``; ``make hold-edit``
runs them. DRC and LVS were not run on the trial.
