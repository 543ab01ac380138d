.. ===========================================================================
.. test.rst : Riseland-ARS TAP and memory BIST datasheet section
.. ===========================================================================

===============================================
Riseland-ARS test access: TAP and memory BIST
===============================================

Each of the six slices holds a March C- engine for its four 128x64 macros
(``u_slice<s>.u_accum.u_sram<m>.u_macro``), and the top holds an IEEE 1149.1
test access port (TAP) on tck and the BIST controller on core_clk. One start
through the TAP runs all 24 macros at once, and the TAP then reads a done flag
and one fail bit for each macro. tck is asynchronous to core_clk, so the start
and the done flag cross between the clocks through two-stage synchronizers.
The TAP registers are not on the scan chains.

1 Test access port
==================

1.1 Instructions
----------------

The instruction register is 4 bits long. Capture-IR loads 0001, and both the
TAP reset and the Test-Logic-Reset state select IDCODE. A new instruction
takes effect on the falling edge of tck in Update-IR. The instructions are
listed in the table below, and every code not listed selects BYPASS.

============ ===== ============== ====== ==================================
Instruction  Code  Data register  Bits   Captured value
============ ===== ============== ====== ==================================
IDCODE       0001  Identification 32     0x0A250001
MBIST_RUN    0100  Run            1      0
MBIST_STATUS 0101  Status         25     Done and fail bits (section 1.3)
BYPASS       1111  Bypass         1      0
============ ===== ============== ====== ==================================

Every data register shifts from tdi towards tdo, bit 0 first. An Update-DR
under MBIST_RUN with 1 in the run register starts a BIST run. Because the
register captures 0, an Update-DR that follows a scan without a shifted 1
starts nothing.

1.2 Identification register
---------------------------

The IDCODE value is made up of the fields in the table below. The
manufacturer field is left 0 for the chip to set.

====== ============= ========
Bits   Field         Value
====== ============= ========
31:28  Version       0x0
27:12  Part number   0xA250
11:1   Manufacturer  0x000
0      Fixed         1
====== ============= ========

1.3 Status register
-------------------

MBIST_STATUS holds done in bit 0 and the fail bit of macro m of slice s in
bit 1 + 4s + m. The table gives the status bit of every macro.

======== ======== ======== ======== ========
Slice    u_sram0  u_sram1  u_sram2  u_sram3
======== ======== ======== ======== ========
u_slice0 1        2        3        4
u_slice1 5        6        7        8
u_slice2 9        10       11       12
u_slice3 13       14       15       16
u_slice4 17       18       19       20
u_slice5 21       22       23       24
======== ======== ======== ======== ========

Capture-DR loads done as the TAP sees it, which is the done flag of the
controller after a two-stage synchronizer on the rising edge of tck, masked
after a start (section 3.2). The fail bits are loaded only while that done is 1,
and are loaded as 0 otherwise.

1.4 tdo and tdo_en
------------------

tdo and tdo_en are registers on the falling edge of tck, so they change only
while tck is low, and the tester samples tdo on the rising edge. In Shift-IR
tdo carries bit 0 of the instruction shift register, in Shift-DR bit 0 of the
selected data register, and in every other state it is driven to 0. tdo_en is
1 from the falling edge in the first Shift-IR or Shift-DR cycle until the
falling edge in the Exit1 state that follows. The falling edge after the
capture therefore presents bit 0, and each rising edge in the shift state
samples one bit and shifts tdi in. The TAP reset clears both outputs.

2 BIST run
==========

2.1 March C-
------------

The engine runs the six elements in the table on its four macros together,
with data words of all zeros and all ones. A read and a write of the same
word share one core_clk edge and the macro returns the old word, so each
address of an element takes one cycle and a run takes 6 x 128 = 768
operation cycles.

======= ====== ========== ==========
Element Order  Operations Addresses
======= ====== ========== ==========
1       Up     w0         0 to 127
2       Up     r0, w1     0 to 127
3       Up     r1, w0     0 to 127
4       Down   r0, w1     127 to 0
5       Down   r1, w0     127 to 0
6       Up     r0         0 to 127
======= ====== ========== ==========

A read that differs from the expected word in any bit sets the fail bit of
its macro, and the bit stays set until the next start. A run overwrites the
macros and is started only while the engine is idle (Riseland-ARS interface,
section 8).

2.2 TAP sequence
----------------

The run is started from Run-Test/Idle by an IR scan of MBIST_RUN (0100),
followed by a one-bit DR scan of 1 that passes through Update-DR and returns
to Run-Test/Idle. The status is then read by an IR scan of MBIST_STATUS
(0101) and a 25-bit DR scan of MBIST_STATUS, which is repeated until bit 0
is 1. Each scan starts and ends in Run-Test/Idle. The table lists the tms and
tdi values for each rising edge of tck. tdi is shifted in only at the edges
taken in Shift-IR or Shift-DR, and x marks a value that is not used.

==== ============ ================================== ========== ========== ===
Step Scan         States entered                     tms        tdi        tck
==== ============ ================================== ========== ========== ===
1    IR 0100      Select-DR, Select-IR, Capture-IR,  1 1 0 0    x x x x    4
                  Shift-IR
1    IR 0100      Shift-IR (3 times), Exit1-IR       0 0 0 1    0 0 1 0    4
1    IR 0100      Update-IR, Run-Test/Idle           1 0        x x        2
2    DR 1 bit     Select-DR, Capture-DR, Shift-DR    1 0 0      x x x      3
2    DR 1 bit     Exit1-DR                           1          1          1
2    DR 1 bit     Update-DR, Run-Test/Idle           1 0        x x        2
3    IR 0101      as step 1, with the shifted code   as step 1  1 0 1 0    10
4    DR 25 bits   Select-DR, Capture-DR, Shift-DR    1 0 0      x x x      3
4    DR 25 bits   Shift-DR (24 times), Exit1-DR      24 x 0, 1  25 x 0     25
4    DR 25 bits   Update-DR, Run-Test/Idle           1 0        x x        2
==== ============ ================================== ========== ========== ===

Steps 1 and 3 take 10 tck cycles, step 2 takes 6 and each status read in
step 4 takes 30. The IR scans shift out the captured 0001 (1, 0, 0, 0). The
start request is set on the falling edge of tck in Update-DR of step 2 and is
held for one tck period. A status read captures on the third rising edge of
its scan, which leaves Capture-DR, and returns status bit k at edge 4 + k,
done first.

At 50 MHz the first status read captures 13.5 tck periods (270 ns) after the
start and reads 0, and the second captures 43.5 periods (870 ns) after it and
reads done. The sequence therefore sees done in its second read, 10 + 6 +
10 + 2 x 30 = 86 tck cycles after it began.

2.3 Run length
--------------

The table gives the core_clk edges of a run, counted from the first edge at
which the start synchronizer takes the start request (edge 1).

========== ====================================================================
Edge       Event
========== ====================================================================
1          Start synchronizer, first stage
2          Synchronized start, start pulse in the controller
3          Start to the slices, done flag cleared in the controller
4          Slice input register
5          Engine active, fail bits cleared
6 to 773   768 operation cycles (section 2.1)
774        Last read compared, fail bits final in the engine
775        Engine done, slice fail outputs final
776        Slice done output, fail bits final in the controller
777        Controller takes the done of the slices
778        Done flag rises in the controller
========== ====================================================================

The done flag thus rises 777 core_clk cycles (700 ns) after edge 1. Edge 1
comes up to one cycle after the start request, and a metastable first stage
can add one more, so done rises within 779 cycles (702 ns) of the falling tck
edge in Update-DR. The synchronizer in the TAP needs two further rising edges
of tck, and the capture is made at a later one, so a capture at least 702 ns
plus three tck periods (762 ns at 50 MHz) after the start always sees done.
In the testbench run ``bist`` the done flag rises 699.85 ns after the start
request.

3 Resets and test mode
======================

3.1 Effects
-----------

The table gives what each reset input and ``test_mode`` do to the test logic.
The minimum reset lengths are given in the Riseland-ARS interface, section
7.2.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 22 18

   * - Input
     - TAP
     - BIST controller
     - Engines
     - Fail bits
   * - trst_n = 0
     - Test-Logic-Reset and IDCODE at once. The shift registers, the start
       request, the start mask, tdo and tdo_en are reset.
     - Not affected
     - Not affected, a run in progress goes on
     - Kept
   * - rst_n = 0
     - Not affected
     - Done flag and start to the slices cleared, and a start that arrives
       during the reset is lost
     - A run stops, done is cleared and the macros return to their
       functional ports, two cycles after the top
     - Kept, but read as 0 once the TAP sees done fall
   * - cfg_rst_n = 0
     - Not affected
     - Not affected
     - Not affected
     - Kept
   * - test_mode = 1
     - Works as usual
     - The start is blocked at the synchronizer input and at the slices'
       start
     - The macros stay on their functional ports
     - Kept

tms must be 1 while trst_n rises, so that the TAP stays in Test-Logic-Reset
until tms falls. The done synchronizer in the TAP has no reset and follows
the done flag through a TAP reset, so a status read after the reset still
sees a finished run. A BIST run is made with ``test_mode`` and ``scan_en`` at
0.

3.2 Done and fail bits at the capture
-------------------------------------

Beyond the capture rule of section 1.3, two features keep done and the fail
bits of one run together.

A start masks done in the TAP from the falling edge in Update-DR until the
synchronized done has been seen at 0. Without the mask a read just after a
new start could pair the done of the last run with fail bits that the new run
has already cleared.

The fail bits have no reset in the engines, the slices or the controller. A
core reset clears the done flag at the third core_clk edge after rst_n falls,
but the TAP still sees done for two more rising edges of tck. A capture in
that window returns done with the fail bits of the last run, so a core reset
never turns a failing part into a pass. Once the TAP sees done at 0, the
status reads 0 until the next run ends. A run cut by a core reset never
reports done and must be started again.

4 Expected status
=================

The table gives the 25-bit MBIST_STATUS value read at the first capture with
done at 1, and before it.

================================ =============================================
Case                             MBIST_STATUS
================================ =============================================
Before done, after a core reset  0x0000000
Good part                        0x0000001
Macro m of slice s failing       0x0000001 with bit 1 + 4s + m also set
Several macros failing           0x0000001 with the bit of each one set
================================ =============================================

The bench run ``bist_fault`` plants a stuck-at-1 in bit 37 of word 127, the
last address, of ``u_slice3.u_accum.u_sram1.u_macro``. The r0 reads of
elements 2, 4 and 6 all see it, and the read of word 127 in element 6 is the
last operation of the run. The engine raises done one cycle after that read
updates the fail bits, so the first status with done is 0x0004001 (bit 14,
fail field 0x002000), and every read before it is 0x0000000.

5 Verification
==============

The sequence of section 2.2 runs through the TAP on the routed netlists with
a planted macro fault, which the run must report. The table lists the runs
that cover it.

.. list-table::
   :header-rows: 1
   :widths: 24 24 32 20

   * - Check
     - Netlists
     - Planted fault
     - Status at first done
   * - ``make check-bist``
     - Routed top and slice
     - None
     - 0x0000001
   * - ``make check-bist-fault``
     - Routed top and slice
     - ``u_slice4.u_accum.u_sram2.u_macro``, word 5, bit 7 stuck at 1
     - 0x0080001 (bit 19)
   * - Sign-off gatesim, run ``bist``
     - Synthesized and routed
     - None
     - 0x0000001
   * - Sign-off gatesim, run ``bist_fault``
     - Synthesized and routed
     - ``u_slice3.u_accum.u_sram1.u_macro``, word 127, bit 37 stuck at 1
     - 0x0004001 (bit 14)

``make check-bist`` and ``make check-bist-fault`` belong to ``make signoff``.
Both run ``scripts/gate_sim.py`` on ``build/top/final/ars_top.v`` and
``build/slice/final/ars_slice.v`` with the macro model and the kit's cell
models, and the bench ``tb/gate/ars_gate_tb.sv`` with ``+test=bist``. The
fault is set by the ``CHECK_FAULT`` plusargs in ``scripts/checks.mk``
(``+sram_fault_inst``, ``+sram_fault_addr``, ``+sram_fault_bit`` and
``+sram_fault_value``). The bench reads IDCODE after the resets, runs steps
1 to 4, and polls at most 40 times. It fails on a nonzero status before done
and on fail bits at the first done that differ from the planted macro. The
check passes only when the simulator exits with 0 and the only result line
of the log is ``gate bench: PASS``. On the routed netlists of run 08 both
checks pass, and the bench sees done at its second status read, 1,555
core_clk cycles after the start scan ends (the 70 tck periods of step 3 and
two reads of step 4), with the fail bits of the table.

The gatesim check of the sign-off command (``signoff run
signoff/ars_top.toml``) runs every bench run of ``design.json`` on the
synthesized and the routed netlists, from three random starts and from all
ones. The ``bist_fault`` run takes ``+test=bist_fault
+sram_fault_inst=u_slice3.u_accum.u_sram1.u_macro +sram_fault_addr=127
+sram_fault_bit=37 +sram_fault_value=1``. After the first run it starts three
more, and in each it applies a core reset 4, 16 or 28 core_clk cycles before
a status capture. That capture must still return the planted fail bit with
done, and the next read must return 0.

Both bench runs, ``bist`` and ``bist_fault``, also disturb two runs on
purpose, because a fault inside an engine that ends an element early or
compares a read across a start shows at the ports only then. ``test_mode``
held high over core_clk edges 600 to 629 of a run, late in element 5, hands
the macros back to their functional ports, so every engine still running
misses its last writes and the first status with done must show all 24 fail
bits (0x1FFFFFF). After a run disturbed in the same way over edges 270 to
385, a second start lands in element 4 (between edges 400 and 500, which the
bench checks), and that second run must report only the planted fault. These
sequences lie outside the conditions of section 3.1, under which a run is
started only while the engines are idle and with ``test_mode`` at 0.
