================================
Run 01: trial synthesis, engines
================================

Synthesis of the full RTL at the slow corner (SS, LVT and SLVT cells), 714 ps on clk_core, with registers kept as written, at ENGINES = 2, 3 and 4. The RTL was that of commits c1c2981 to e38c5bd, in which the decode core had already been area-reduced once. Synthesis was run with ``make synth ENGINES=N BUILD=build/synth``.

=======  =======  =========  ==========  ===========================
ENGINES  cells    registers  area (um2)  estimated clock result
=======  =======  =========  ==========  ===========================
2        107,653  13,609     33,939      met with 14 ps to spare
3        143,223  16,570     38,993      missed by 3 ps
4        185,174  19,722     44,465      missed by 98 ps
=======  =======  =========  ==========  ===========================

Every count misses the planned 85,000 cells by far. Two engines come nearest, so ENGINES is set to 2. The plan's estimate of 111,000 cells for four engines rested on about 25,000 cells outside the engines, while this RTL has about 36,000 cells of write-back and bank ports per engine on top of each 20,700-cell engine. An engine synthesized alone gave 20,729 cells (3,774 syndrome, 6,675 Berlekamp-Massey, 5,578 search, 4,682 error values), within the plan's 22,000.

A generic gate count by module at ENGINES = 2 showed where the excess lies: the write-back (52,400 generic gates, 4,020 flip-flops) and the bank buffer (41,600, 3,420 flip-flops), against about 4,000 cells each in the plan. Both keep per-engine slot storage of 64-bit words and per-engine read and write ports into every bank. These two units are the first target for area.

The worst estimated path at ENGINES = 2 and 3 ran from the ingress port through the ready logic, which the ingress was then changed to register.

Not run: placement of these netlists, which followed in later runs.
