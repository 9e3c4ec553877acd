e08: diode rounds on a stricter antenna rule
============================================

The released ECO needs no diode: after detailed routing the router's antenna
check finds no violation in the first round (e05, e06). To see the rounds
work, the ECO of e06 was run with ``ECO_GLOBAL_MARGIN=30`` set for the route
script, which holds the global routes to the antenna rule with a 30% margin,
as the flow's hook does in release 1.0, and asks for diodes before detailed
routing. The edit and route steps ran as ``make eco`` runs them, four rounds
at most.

::

   eco_route: round 1, 1 diodes wanted after global routing
   eco: 1 diodes placed
   eco_route: round 2, 1 diodes wanted after global routing
   eco: 2 diodes placed
   eco_route: round 3, 1 diodes wanted after global routing
   eco: 3 diodes placed
   eco_route: round 4, 1 diodes wanted after global routing

Each round the repair asked for a diode on ``net1988`` at (2,028.1,
814.6) um, and each round the edit put one in the nearest free run of
sites whose pins no first-metal wire covers, 10 to 14 um away. The repair's
check, which counts only a diode on the same first-metal piece as the gate,
went on failing, so the stage ended without a clean round, as it must. With
the rule itself, as ``make eco`` runs it, the same net passes the router's
check and sign-off's antenna check with no diode (e06).

This is a weakness of the diode rounds: a diode that the repair asks for
under a first-metal wire of a held net is placed too far away to count. It
has not bitten the release 1.1 ECO.
