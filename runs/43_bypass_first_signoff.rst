Run 43: first sign-off of the SRAM test bypass, failed
======================================================

The first ECO layout of the SRAM test bypass, built from the working tree on top of ffb9ccb on run 41's release 1.4 build, judged by ``signoff run
signoff/trk_bypass.toml``. The ECO stage took 30 s: 520 cells from the patched synthesis, 1,242 nets routed again and
15 antenna cells from the router, with every release 1.4 cell in place (``frozen`` passed 6 of 6). The run was
stopped after the timing checks, since the layout was wrong in functional mode.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1034 s
           fail registers: 65 of 8608 registers' next states differ from the synthesised netlist: u_engine.p0_data[32] ...
   FAIL  gatesim      11 of 22 items passed, 742 s
           fail final/test=host_context: ... context row 2: expected 00005a78_60725000 ..., got 9ff40004_60725000
   FAIL  parasitics   0 of 3 items passed, 701 s
           fail ss_100C_1v60: 842 of 62298 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   10 of 28 items passed, 705 s
           fail slew/func/ss_100C_1v60: 559 pins over; worst u_engine/u_bank0/u_macro/din0[19] 7.313 ns (at most 0.75)
   FAIL  slack        65 of 66 items passed, 729 s
           fail setup/func/ss_100C_1v60: -6.2588 ns ... to u_ring_l5.bank[0].u_sram/u_clk_gate.u_gate/GATE

Causes
------

- The stage found each wrapper input through a pin of release 1.4's wrapper cells. The layout's repair had chained
  context bank 1's scan_mode inverter behind bank 0's, so the pin of ``u_engine/u_bank1/_010_`` carries the complement
  of scan_mode, and bank 1's 64 muxes selected the bypass in func. In L5 bank 4 the input of ``_037_`` is the
  inverted write enable, one of five inverters that repair put in front of web0, which inverted one bit of the bypass.
  The 65 registers are those 64 and ``u_ring_l5.bank[4].read_word[1]``.
- The new cells hung on the input nets where the cones needed them, up to 600 um from the macro's pins. A nor3_1 that
  drives L5 bank 0's write enable then drove 145 fF with 6.7 ns of slew.
- The new cells under the ring wrappers were named with bare brackets, while release 1.4's names in the database
  escape them, so sign-off's extraction matched no pin of 842 nets.

Fixes
-----

The stage now traces every input that is not a macro data or address pin. The write enable is the first net of odd
parity behind web0, the chip selects are the select gate's input that does not lead to the scan_mode port, and
scan_mode is the net nearest that gate with even parity to the port. Every input whose new loads start more than
100 um from its macro pin goes through a buf_4 beside the pin. New names follow the database's spelling of the wrapper
path. The cells start outside the macro's 20 um halo, which brought the median legalizing move from 22 to 3 um.

A second run on the fixed layout stopped in its first minute: the netlist had a tap buffer and its output net of one
name, which the netlist reader refused. The tap nets now have names of their own (``bypass_tapped_*``).
