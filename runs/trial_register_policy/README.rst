trial_register_policy: registers free of their RTL names and polarity
=====================================================================

The cell account (``runs/cell_account``) counts 13,012 inverters in the
synthesized netlist and 15,976 in the routed one, and 9,489 registers that
drive an inverter. Synthesis runs with each register kept as the RTL
writes it, in name and in polarity, so that the equivalence and register
checks can pair every register. This trial asks how many cells that rule
costs at synthesis.

One synthesis was run in a scratch folder from the sources of commit
55164aa (the RTL of release 1.1), with the register policy set free: no
register kept by name, none held to its polarity. Nothing else changed,
and the run went no further than synthesis, since a netlist whose
registers the register check cannot pair is no candidate as it stands.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 synthesis
     - registers free
   * - cells, macros included
     - 61,180
     - 60,908
   * - registers
     - 13,632
     - 12,593
   * - inverters
     - 13,012
     - 14,187
   * - cell area, macros included (um2)
     - 21,137
     - 20,826
   * - worst slack, synthesis estimate (ps)
     - -240.3
     - -517.2

Freeing the registers saves 272 cells. Synthesis drops or joins 1,039
registers that are constant, equal or complementary, but it does not fold
the inverters after the registers into their readers: the inverter count
rises by 1,175. Most inverters are therefore not the price of the kept
polarity. They come with the hold-loop selects, which need the register's
true value back at their input, and with the readers' own logic. The
lever for them is the clock gating of ``runs/trial_clock_gating``, not
the register policy. The slack estimate is the synthesis tool's own, with
ideal clocks and before any buffering, and was not taken further.
