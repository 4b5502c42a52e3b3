RTL comparison of the nordff netlist
====================================

The ``rtl`` sign-off check compares the netlist with the RTL register by
register. On the netlist synthesized with ``SYNTH_ARGS = -noabc -nordff``
(the check read ``2_floorplan.odb`` of that variant, at ``scan_en = 0``) it
failed while ``equiv`` and the gate-level testbench passed::

    FAIL  rtl  4 of 6 items passed, 2730 s
      fail registers: 417 of 18266 registers' next states differ from the RTL
      fail macros: 40 of 1572 macro inputs differ from the RTL: u_context.u_ram/wd_in[7..] and 35 more
      note: 20 registers of the RTL have no partner: u_check.u_parser.final_ip[53:50], level_ip[53:50], outer[53:50], outer[127:124], outer[201:198] ...

.. list-table::
   :header-rows: 1

   * - Group
     - Points
     - Cause
   * - ``u_queue.spill[0..3][7..46]``
     - 160
     - flop names renumbered by synthesis
   * - ``u_queue.fast[0..3][7..46]``
     - 160
     - reads the renumbered spill flops
   * - ``u_context.u_ram/wd_in[7..46]``
     - 40
     - reads the renumbered spill flops
   * - ``u_parser.role_lead`` (roles 0 to 3), ``final_record``, ``dig_start[8:1]``, ``inner_l3_offset[1]``
     - 97
     - not settled, see below
   * - ``u_parser`` outer ``ihl`` fields, no partner
     - 20
     - removed as unused

Outer IHL registers
-------------------

The outer level's ``ihl`` is read only in the final stage, by
``header_end`` and from there by ``l3_beyond[0]``. Its start is the outer
Ethernet reach, loaded as 14 plus 4 per VLAN tag, so bits 14 to 5 of every
outer ``eth.reach`` register have a constant D input. Yosys removes those
flops (``opt_dff``: "Setting constant 0-bit at position 5 ... 14"), and once
the adder is gate level the compare ``header_end > 256`` folds to 0, because
the sum is at most 91. The ``ihl`` flops of ``outer[2]`` to ``outer[6]`` then
drive nothing and are deleted. The removal is correct, and the RTL is not at
fault.

We checked this on the parser alone. The module was synthesized with the
flow's commands (slang, ``LAYER_CHECKERS=3``, ``synth -run :fine`` and
``-run fine:`` with ``-noabc -nordff``), and the same 20 bits were missing.
``equiv_make`` against the elaborated RTL, then ``equiv_simple -seq 2`` and
``equiv_induct -seq 2``, proved 13,706 of 14,434 equivalences, among them
every output bit (``role_lead``, ``final_record``, ``dig_start``,
``inner_l3_offset``). The 728 unproven ones are internal wires that the
netlist has dropped or merged (``cfg[6]`` port fields, held step results and
the outer ``ihl`` bits). Of the 417 points only the ``final_record`` status
codes lie in the fan-out of ``ihl``, and there it has no effect because
``l3_beyond[0]`` is constant. ``role_lead``, ``dig_start`` and the queue do
not depend on it at all.

Result queue
------------

``fast`` and ``spill`` in the result queue are unpacked arrays, which slang
hands to Yosys as memories. Seventeen lanes of ``spill`` are written only
with zeros (layer status bits 7, 9 and 11, layer type bits 3 to 5 with three
checkers, ``aborted`` and ``reserved``). ``opt_mem`` removes them ("removing
const-0 lane 7" and so on) and ``memory_map`` names the 47 remaining flops
``spill[w][0]`` to ``spill[w][46]``. From bit 7 up a name no longer gives
the bit it holds::

    if (_094_) \u_queue.spill[0] [6] <= result_bits[6];
    if (_094_) \u_queue.spill[0] [7] <= result_bits[8];
    if (_094_) \u_queue.spill[0] [46] <= result_bits[52];

The check pairs ``spill[w][7..46]`` with the RTL bits of the same name,
which hold other fields, so exactly those 160 flops, the ``fast`` bits that
load from them and context memory inputs ``wd_in[7..46]`` differ. The
netlist itself behaves correctly, which the gate-level testbench also shows.

The fix is ``SYNTH_SLANG_ARGS = --no-implicit-memories`` in the synthesis
settings, so that unpacked arrays are built as flops directly. On the queue
alone this leaves no lane removal in the log, and the constant bits are
dropped as single flops whose neighbours keep their bit numbers
(``spill[8]`` holds bit 8 of entry 0). The setting also applies to the
elastic buffer's ``side_fifo`` and ``queue_data``, which were mapped to
flops already.

Parser points
-------------

The 97 parser points follow a clear pattern. Every one is in the fan-out
of a register that synthesis made constant 1 (outer ``eth.done`` and bit 1
of the outer ``eth.reach``), and none is in the fan-out of the constant-0
bits. Roles 0 to 3 have bit 1 of their position fixed at 1, while role 4
(payload end) does not and passes. ``dig_start[8:1]`` fails and bit 0
passes, and ``inner_l3_offset[1]`` fails and bit 0 passes. The module-level
proof above shows these outputs equal to the RTL, so we do not take them as
a design difference. Why the check does not pair the constant-1 registers
was not found, and no sign-off exception is proposed for them.

Not checked
-----------

Sign-off ``rtl`` was not rerun with the new setting, so whether the 97
parser points remain is open. Neither the full synthesis nor the later
stages were run with the setting, and its effect on cell count, area and
timing is unknown. The counterexamples in ``abc.cases`` carry no input
names and were not decoded. The queue-level equivalence proved the
``head`` outputs but left ``context_wdata`` unproven, because the RTL's
memory contents are not paired with the flops by name. The same check
reported the ``fcs_good`` bit as unproven when that bit was inverted in
the netlist, so it does catch a real change.
