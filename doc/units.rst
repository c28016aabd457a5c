Kembs-CRS unit interfaces
=========================

The block is one flat level, ``kembs_crs``, built from the units below. This
page fixes the signals between units, so that each unit can be written and
tested on its own. Names inside a unit are free. All units run on ``clk``
except ``crs_apb``, and all use the synchronous, active-high reset ``rst``
that ``crs_reset_sync`` derives from ``rst_n``. Only the reset synchronizers
have an asynchronous reset.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - units
   * - intake and order
     - ``kembs_crs`` (top), ``crs_draw_intake``, ``crs_desc_side``,
       ``crs_window_fill``, ``crs_surv_intake``, ``crs_seg_intake``,
       ``crs_scoreboard``, ``crs_credit``
   * - expansion
     - ``crs_replay``, ``crs_seg_walk``, ``crs_compress``, ``crs_expand``,
       ``crs_expand_lane``, ``crs_output``
   * - memories, test and control
     - ``crs_desc_queue``, ``crs_mask_store``, ``crs_seg_store``,
       ``crs_mbist``, ``crs_mbist_collar``, ``crs_sram_256x64``,
       ``crs_sram_128x64``, ``crs_sram_256x32``, ``crs_apb``, ``crs_regs``,
       ``crs_clock_gate``, ``crs_sync``, ``crs_reset_sync``

Memory access timing
--------------------

Every macro sits behind a collar whose input registers drive the macro pins.
A request presented in cycle ``t`` is loaded into the collar registers at the
end of ``t``. The macro samples it at the end of ``t + 1`` (its clock leads by
60 to 80 ps). Read data is valid at the unit's output during cycle ``t + 2``,
straight from the macro through the bypass multiplexer and, for the mask
ring, the read crossbar, and the requester registers it at the end of
``t + 2``. A write presented in cycle ``t`` is in the array after ``t + 1``.

Each macro is single-port. Reads have priority. A write waits, with its
``*_ready`` low, when a read uses the same macro in the same cycle.
``*_ready`` of a write port is combinational from the read request of the
same cycle, so the read request must come from a flop.

``crs_desc_queue``
  ``wr_valid``, ``wr_ready``, ``wr_index[6:0]``, ``wr_data[127:0]`` from
  ``crs_draw_intake``. ``rd_valid``, ``rd_index[6:0]`` from ``crs_replay``;
  ``rd_data[127:0]`` in ``t + 2``.

``crs_mask_store``
  ``wr_valid``, ``wr_ready``, ``wr_addr[11:0]``, ``wr_data[63:0]`` from
  ``crs_surv_intake``. Bank is ``addr[3:0]``, macro address ``addr[11:4]``.
  ``rd_valid``, ``rd_addr[11:0]`` from ``crs_replay`` reads the two words at
  ``rd_addr`` and ``rd_addr + 1`` (mod 4,096), always in different banks;
  ``rd_data0[63:0]`` and ``rd_data1[63:0]`` in ``t + 2``, with
  ``rd_nonzero0`` and ``rd_nonzero1`` asserted for a word that is not zero.
  Each bank tests its own word behind the bypass multiplexer, and the flags
  pass the crossbar beside the words, so the replay can drop a zero pair
  without an OR of the landing words. ``wr_ready`` is low when either read
  word is in the write's bank.

``crs_seg_store``
  ``wr_valid``, ``wr_ready``, ``wr_index[7:0]``, ``wr_prim[31:0]``,
  ``wr_offset[31:0]`` from ``crs_seg_intake``. ``rd_valid``,
  ``rd_index[7:0]`` from ``crs_seg_walk``; ``rd_prim[31:0]``,
  ``rd_offset[31:0]`` in ``t + 2``.

All three also take ``test_mode``, ``test_scan_en``, the memory test bus and
give their sticky fail bits (``fail[15:0]``, ``fail[1:0]``, ``fail[1:0]``).

Memory test bus
---------------

``crs_mbist`` drives one bus to all 20 collars, and the collars answer each
with one sticky fail bit.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bist_sel``
     - 1
     - collar select: the macro inputs come from the bus, not the unit. Kept
       register, its own flop in ``crs_mbist``
   * - ``bist_ce``, ``bist_we``
     - 1, 1
     - access and write enable, loaded into the collar registers like a
       functional request
   * - ``bist_addr``
     - 8
     - address; a 128-word macro ignores an access with bit 7 set
   * - ``bist_data``
     - 1
     - data background, replicated over the macro width
   * - ``bist_check``
     - 1
     - compare the read data valid in this cycle, from the request two
       cycles earlier
   * - ``bist_expect``
     - 1
     - expected value, replicated
   * - ``bist_clear``
     - 1
     - clear the sticky fail bits at the start of a test

The collar compares after its test-mode bypass multiplexer
(``crs_test_bypass``), which passes the macro output whenever ``test_mode``
is 0. In test mode the bypass puts the
collar's write-data register in place of the macro output. With
``test_mode`` and ``test_scan_en`` both high, ``ce`` and ``we`` to the macro
are held low.

Scoreboard to expansion
-----------------------

``crs_scoreboard`` issues one draw at a time to ``crs_replay``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``issue_valid``, ``issue_ready``
     - 1, 1
     - handshake; ``crs_replay`` raises ready once it has issued every read
       of the previous draw and has room for a new one
   * - ``issue_tag``
     - 6
     - the draw's tag
   * - ``issue_queue_index``
     - 7
     - where its descriptor sits in the queue
   * - ``issue_word_base``
     - 12
     - ring address of its first word
   * - ``issue_word_count``
     - 13
     - words, 1 to 4,096
   * - ``issue_nonzero_words``
     - 13
     - words with at least one set bit, counted at the bank write like the
       written words. The replay counts the non-zero words as they land,
       so the pair that holds the last of them is known to end the draw
       without waiting for the zero pairs behind it
   * - ``issue_replay``
     - 1
     - replay in full: the ring is not read, every verdict is taken as 1
   * - ``issue_seg_base``
     - 8
     - segment store index of its first record
   * - ``issue_seg_count``
     - 9
     - records, 0 for a list

``crs_replay`` reads the descriptor itself for ``topology``, ``prim_count``,
``inst_count``, ``first_inst``, ``index_base`` and ``draw_id``, in parallel
with its first word pair.

Back to the intake side:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``landed_words``
     - 2
     - words of expanded draws that reached the pair buffer this cycle, in
       ring order
   * - ``draw_done``
     - 1
     - the oldest expanded draw has left the expansion (its last primitive
       went to ``crs_output``); draws finish in issue order
   * - ``expansion_idle``
     - 1
     - nothing in the replay, pair buffer, compress, lanes or output stage

The pair buffer has six entries. A read issues only into a free entry. A
pair whose words are both zero is dropped at landing and frees its entry
there. ``crs_replay`` counts the draw's non-zero words as they land and
marks the pair that holds the last of them as the draw's last pair. The
draw's final pair is kept even when it is zero, unless an earlier pair took
the last flag, so a draw whose count is wrong still ends once.
``crs_compress`` can take survivors from the head and the two entries
behind it in one cycle.

Control and status
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``hold_ports``
     - ``crs_regs`` to intake units
     - drop ``draw_ready``, ``pp_surv_ready`` and ``pp_seg_ready``
   * - ``intake_idle``
     - intake group to ``crs_regs``
     - no port register, write buffer, queued descriptor, window entry or
       credit outstanding
   * - ``bist_start``, ``bist_busy``, ``bist_done``
     - ``crs_regs`` and ``crs_mbist``
     - start pulse, status
   * - ``epoch[7:0]``, ``window_count[6:0]``
     - intake group to ``crs_regs``
     - status
   * - ``error_pulse[3:0]``
     - intake group to ``crs_regs``
     - one cycle per detected protocol error, bits as ``ERROR``
   * - ``retired_count[6:0]``, ``replay_pulse``
     - ``crs_scoreboard`` to ``crs_regs``
     - draws retired this cycle; a replaying draw was issued
   * - ``full_replay``
     - ``crs_regs`` to ``crs_scoreboard``
     - ``CONTROL`` bit 0, ORed into the replay flag of the draw that fills
       its entry in that cycle
   * - ``prims_sent[2:0]``, ``stall``
     - ``crs_output`` to ``crs_regs``
     - primitives in the beat accepted this cycle; ``af_valid`` high and
       ``af_ready`` low

``crs_regs`` keeps the counters and sticky bits and answers the APB side
through a four-phase request and acknowledge handshake: ``crs_apb`` raises
``req`` with address, write flag and data held; the core, after its own
``crs_sync``, performs the access and raises ``ack`` with read data and error
held; ``crs_apb`` completes the access and drops ``req``; the core drops
``ack``. ``crs_apb`` reads the core reset only through a register of its
own, ``core_in_reset``, behind its ``crs_reset_sync``, and passes that
register to the core, which takes it through a ``crs_sync`` as well. After a
core reset the core acts on ``req`` only once it has seen that register high
and low again and has seen ``req`` low. A core reset can end before the APB
side has taken it, and a request raised in that gap belongs to an access
that the APB side ends with an error, so the core must not serve it.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - contents
   * - ``crs_sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``
     - ``fakeram_256x64``
   * - ``crs_sram_128x64``
     - as above, ``addr[6:0]``
     - ``fakeram7_128x64``
   * - ``crs_sram_256x32``
     - as above, 32-bit data
     - ``fakeram7_256x32``
   * - ``crs_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``ICGx1_ASAP7_75t_R``
   * - ``crs_sync``
     - ``clk``, ``d``, ``q``
     - two flops, no reset; the first stage feeds only the second
   * - ``crs_reset_sync``
     - ``clk``, ``arst_n``, ``test_mode``, ``rst_n_out``
     - two flops with asynchronous reset; ``test_mode`` passes ``arst_n``
   * - ``crs_test_bypass``
     - ``test_mode``, ``macro_rdata``, ``test_rdata``, ``rdata``
     - one multiplexer per bit, ``test_rdata`` while ``test_mode`` is 1; the
       only reader of the macro outputs, kept as it is by synthesis and layout
