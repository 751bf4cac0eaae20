008: Revision B0, whole sign-off with its own checks
====================================================

``make b0-signoff`` on the build of run 007 (commit 247def3): ``signoff run
signoff/dba_sched_b0.toml`` with run 007's figures recorded, then the
project's B0 checks (``make b0-checks``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 176 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dba_sched-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, all passed: the twelve bench runs on the B0 sources in the
two-state simulator (``late`` 158,129 cycles), the B0 synthesized netlist
against the B0 RTL and the B0 layout netlist against the B0 synthesized
netlist (both EQUIVALENT), the spare list on the A0 layout (2 and 25 gates
against 30), and the layer XOR:

.. code-block:: text

   PASS xor: 15 layers below M1 and 3 markers identical; M1 and above differ on 20/0 M2, 21/0 V1, ...

Every figure equals run 007's. The whole run took 15 minutes.
