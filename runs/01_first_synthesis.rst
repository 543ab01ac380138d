.. ===========================================================================
.. 01_first_synthesis.rst : first synthesis of both levels
.. ===========================================================================

=======================================
Run 01: first synthesis of both levels
=======================================

Both levels were synthesized at 900.9 ps against the SS libraries, with LVT
flops, kept register names and inferred clock gates. The top was synthesized
with the slice as an empty black box. The counts below are from that run
(``build/<level>/synth/synth.log``).

=================== ========== ========== ==========================
Figure              Slice      Top        Note
=================== ========== ========== ==========================
Cells               45,741     25,323     top without slices
Registers           13,307     11,934     top: 48 TAP flops
Inferred gates      681        530
SLVT share          12.6%      0.3%       limit 32%
Cell area (um2)     7,588      4,661      slice without macros
Layout estimate     -57 ps     -2 ps
=================== ========== ========== ==========================

Lane count
==========

At eight lanes the slice synthesized to 45,741 cells and placed at 52,194
after scan swap and repair (run 02), which is the planned 50,000 within 5%.
Four lanes would take the slice further from the plan and halve its rate to
24 accumulations a cycle, below the specification's 47.5. LANES stays at 8,
and four lanes were not synthesized.

Longest paths
=============

The slice's worst path before wires ran from ``u_complete.lane_mantissa_q``
to the first product stage of the requantize lanes (-5.6 ps), through a fan-out
of 121. The top's worst path ran from ``ing0_flit[286]`` through the slot
decode into the ingress skid entries (-114 ps without wires), so the decode was
moved behind the skid registers before the first placement. The top holds
11,934 registers rather than the 7,500 of the first estimate, so it needs at
least 14 chains of 900.
