004: Grid rework for IR drop, fewer hold buffers
================================================

Flow of commit "Rework the grid for IR drop", on the RTL of commit a031b57.
Sign-off was run with ``--only power,ir,slack`` and then with ``--only
grid,routing,drc,lvs,slack,clocks,electrical,power,ir`` on this layout. No
whole run has been made on it yet.

Cause
-----

With M8 and M9 set to zero resistance the drop fell to about 2%, so the drop
of run 003 lay in the grid, not in the via stacks. M9 was 1 um wide on a
7.2 um pitch for each net, and no M8 crossed the macros, so each macro row was
fed along a few straps at 0.4 ohm a square.

Fix
---

M9 straps of 0.48 um at 1.2 um for each net (straps under 0.5 um need only
0.12 um of spacing), a 0.144 um M8 strap on every rail, M8 straps on the
macros' M4 stripes, and stacks at every crossing over the macros. Each net's
bumps 50 um apart. ``HOLD_SLACK_MARGIN`` from 10 ps to 0, with the HB delay
cells freed for hold repair alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - IR drop VDD
     - 16.0%, 112 mV
     - 2.28%, 15.9 mV
   * - IR drop VSS
     - 19.5%, 137 mV
     - 1.51%, 10.5 mV
   * - Power
     - 67.91 mW
     - 67.85 mW
   * - Hold buffers
     - 5,941
     - 1,979
   * - Setup SS / FF
     - +181 / +362 ps
     - +126 / +352 ps
   * - Hold SS / FF
     - +27.3 / +7.9 ps
     - +14.5 / +0.96 ps

Router violations 0, and drc with no judged marker. Stock DRC markers, which
sign-off does not judge, rose from 28,560 to 59,891, almost all via-stack
rules. Hold at FF is +0.96 ps, which leaves no margin for integration.
Open: a whole run on this layout, and the bump
pattern, which the chip must confirm.
