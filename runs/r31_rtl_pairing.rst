RTL comparison: register pairing
================================

The whole sign-off run on the layout of run ``r26`` failed the RTL comparison
with 2,641 of 20,062 register next states and 8 burst macro enables
(``A_MEN``, ``B_REN``) differing, and 2,166 RTL and 1,884 netlist registers
without a partner. This run first asked whether that netlist behaves
differently from the RTL or whether the comparison cannot pair its registers.

Gate-level simulation on the r26 databases
------------------------------------------

``signoff run signoff/doline_jd.toml --only gatesim,rtl`` was run on the
``r26`` databases at commit ``fa00f03`` (folder
``build/signoff-r26-rtl``)::

    PASS  gatesim      24 of 24 items passed, 728 s
          note: 2166 registers of the RTL have no partner ...
          note: 1884 registers of the final netlist have no partner: _473834_,
          u_core.u_mac_array.g_lane[1].u_lane.scale_select[0], ...

Both the synthesized and the final netlist ran every bench test with random
start states and matched the RTL, and the equivalence check of ``r26`` had
passed, so the netlist behaves as the RTL does on the benches. The comparison
failed on pairing.

Cause
-----

The unpaired registers of ``points.txt`` are register arrays. In the netlist,
``u_ingest.delay_flags`` (three words of 4 bits) had become one word of 12
bits, ``delay_flags[0][0]`` to ``delay_flags[0][11]``, while the comparison
holds ``delay_flags[1][3]`` and ``delay_flags[2][3]``. ``u_response.window_x``
(16 words of 29 bits) had become two words of 232 bits, and the MAC array's
``delay_op`` one word of about 1,130 bits. Synthesis merges the constant-address
write ports of such arrays into wide words before it maps them to flops, so the
flops are renumbered. A flop that takes another word's name pairs with the
wrong RTL register, and every register that it feeds then differs too (the
lanes' ``f1``, ``write_pending_data``, the ingest event flags). A Yosys run of
the ingest alone showed the same split: ``delay_flags[0]`` only with the
flow's order, ``delay_flags[0]`` to ``[2]`` with the arrays mapped first.

Fix
---

``flow/scripts/synth_memories.tcl``, sourced by the flow's synthesis as its
canonicalization hook, maps every register array to flops before synthesis
(``memory_map``), one word per array element (commit ``a17b03a``). The kit
SRAMs are instances behind wrappers and are not touched.

Result
------

The RTL of commit ``fa00f03`` was synthesized with the hook (4 threads, 4
minutes, 1.1 GB) and floorplanned, and ``signoff run --only rtl`` was run on
that unplaced database (folder ``build/r30/signoff-rtl``, 904 s)::

    FAIL  rtl          6 of 8 items passed, 904 s
          fail pending/registers: nothing fails under the pending row doline_jd:rtl:registers: remove the row
          fail pending/macros: nothing fails under the pending row doline_jd:rtl:macros: remove the row

Every register and macro input now pairs and compares equal, and ``points.txt``
is empty. The two pending rows were removed (commit ``b47169d``). The logic
cell count fell from 122,525 to 121,251 with the same RTL.

Not covered here: the comparison on a placed, scanned and routed database of
the new RTL. That is part of the whole sign-off run of the rebuilt layout.
