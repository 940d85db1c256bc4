Hold in scan shift at A0 and B0
===============================

The routed repair's scan-shift rounds stopped at a 3 ps aim, so the top's
shift hold stood at +1.8 ps in its flow, and B0's 5 ps step would leave it
near -3 ps. The B0 ECO read only the functional constraints with B0's figures,
so it repaired hold in functional mode alone, while the B0 sign-off times shift
mode as well. Only a whole B0 sign-off of the top would have shown the miss.

Fix
---

The shift rounds of the routed repair now aim at the functional hold margin
(12 ps at FF) and run at every level, ``nnp_desc`` included, whose repair
stops after its first round (41b69a0). Each round reads the shift
constraints, gives every end short of the margin one delay cell at its own pin
where functional setup has room, and routes the changes. Each B0 ECO round now
also reads the shift constraints with B0's figures and gives every shift end
short of the B0 margin a delay cell in the same way, and a round follows while
shift hold misses. The start, each round and the result print shift hold.

nnp_desc's first B0 ECO on the register-stage layout (c9686cb) changed cells
on 1,925 nets and routed the whole level again. An earlier try on the layout of
f9846da, which changed 3,830 nets and left the old wires to the router, stopped
at 2,306 markers after finish_route, so the ECO now routes the whole level
again above the level's count of changed nets, 1,000 for ``nnp_desc``
(611ea6e).

Results
-------

Flow figures at FF, on extracted wires:

.. list-table::
   :header-rows: 1

   * - level
     - A0 shift hold before the shift rounds
     - A0 functional and shift hold after
     - B0 hold and shift hold, with 10 ps uncertainty
   * - ``nnp_lane`` (f9846da)
     - +10.3 ps (9 delay cells)
     - +12.0 ps, +12.0 ps
     - +7.0 ps, +7.0 ps (4 instances, 0.01%)
   * - ``nnp_desc`` (d28a4dc)
     - +5.7 ps (22 and then 13 delay cells)
     - +12.2 ps, +12.2 ps
     - +4.0 ps, +4.0 ps (259 instances, 0.08%)
   * - ``nnp_tile`` (on both)
     - +12.2 ps (no cell needed)
     - +12.2 ps, +12.2 ps
     - see the top's B0 record in the README

The lane's A0 and B0 sign-off runs on these databases both gave SIGNOFF PASS
and are recorded in ``runs/signoff.csv``.
