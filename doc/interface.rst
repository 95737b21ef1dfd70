Interface
=========

This page specifies what you see at the ports and registers of ``pdcch_frontend``.
It is written so that you can verify the block from it. Cycle counts are in
``core_clk`` cycles unless a row says otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 1.125 GHz (889 ps).
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low. Synchronized into ``core_clk`` by two flops.
   * - ``fabric_clk``
     - 1
     - in
     -
     - Fabric clock for the AHB-Lite slave, 400 MHz, asynchronous to ``core_clk``.
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - Fabric reset, active low. Synchronized into ``fabric_clk`` by two flops.
   * - ``tone_valid``
     - 1
     - in
     - core
     - One resource element (RE) of both antennas is present.
   * - ``tone_first``
     - 1
     - in
     - core
     - First RE of a symbol (subcarrier 0). Qualified by ``tone_valid``.
   * - ``tone_symbol``
     - 4
     - in
     - core
     - OFDM symbol of the subframe, 0 to 13. Constant over a symbol. Symbols come in
       order, and a symbol may be left out (see the tone words of the specification).
       A symbol whose index is not above the previous symbol's, or whose
       ``tone_subframe`` differs from it, starts a later subframe
       (:ref:`subframe-records`).
   * - ``tone_subframe``
     - 4
     - in
     - core
     - Subframe number, 0 to 9. Constant over a subframe.
   * - ``tone_data``
     - 48
     - in
     - core
     - Antenna 1 Q [47:36], I [35:24], antenna 0 Q [23:12], I [11:0].
   * - ``serving_valid``
     - 1
     - in
     - core
     - One serving channel estimate beat is present.
   * - ``serving_first``
     - 1
     - in
     - core
     - First beat of a set of estimates.
   * - ``serving_kind``
     - 1
     - in
     - core
     - 0: CRS estimates (ports 0 and 1), ``2 n_rb`` beats. 1: DMRS estimates (ports 107
       to 110), four beats for each EPDCCH pair of the subframe whose symbol 13 started
       last.
   * - ``serving_data``
     - 48
     - in
     - core
     - Estimate for antenna 1 and antenna 0, packed as ``tone_data``.
   * - ``soft_valid``
     - 1
     - out
     - core
     - A trellis step of soft values is offered.
   * - ``soft_ready``
     - 1
     - in
     - core
     - The decoder takes the step offered in this cycle.
   * - ``soft_data``
     - 24
     - out
     - core
     - Soft values of one trellis step: stream 2 [23:16], stream 1 [15:8], stream 0 [7:0].
   * - ``soft_first``
     - 1
     - out
     - core
     - First step of a candidate decode.
   * - ``soft_last``
     - 1
     - out
     - core
     - Last step of a candidate decode.
   * - ``soft_tag``
     - 10
     - out
     - core
     - Space [9:8], level [7:5], candidate [4:1], DCI size [0]; constant over a decode.
   * - ``ahb_*``
     -
     -
     - fabric
     - AHB-Lite slave, 32-bit data, 12-bit address (``ahb_haddr[11:0]``).
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     -
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``fabric_clk``.

Registers
---------

Every register is 32 bits wide and word aligned. Reserved bits read as 0 and
ignore writes. Registers at 0x004 to 0x02C are staging registers: they take
effect in the core only after a commit (see :ref:`commit`).

Only word accesses are answered with OKAY, with no wait state. A byte or halfword
access, a misaligned address, an offset that is not in the table and a write to a
read-only register get the two-cycle ERROR response and change nothing. The full
rules, with the ERROR cases of ``COMMIT`` and ``SUBFRAME``, are in
:ref:`register-access`.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x5044_4331
   * - 0x004
     - ``CELL``
     - RW
     - [6:0] ``n_rb`` (100), [16:8] ``serving_cell_id`` (0), [25:24] ``phich_ng`` (0: 1/6, 1: 1/2, 2: 1, 3: 2)
   * - 0x008
     - ``AGGRESSOR_1``
     - RW
     - [8:0] ``cell_id`` (0), [16] ``enable`` (0)
   * - 0x00C
     - ``AGGRESSOR_2``
     - RW
     - [8:0] ``cell_id`` (0), [16] ``enable`` (0)
   * - 0x010
     - ``ESTIMATOR``
     - RW
     - [2:0] ``filter_shift`` (2)
   * - 0x014
     - ``PDCCH``
     - RW
     - [6:0] ``dci_size_1`` (44), [14:8] ``dci_size_2`` (71), [22:16] ``dci_size_common`` (31), [24] ``common_enable`` (1), [25] ``ue_enable`` (1)
   * - 0x018
     - ``EPDCCH``
     - RW
     - [0] ``enable`` (0), [1] ``distributed`` (0), [5:4] ``pair_code`` (2; 0: 2 pairs, 1: 4, 2: 8), [10:8] ``start_symbol`` (0: from the CFI), [24:16] ``scrambling_id`` (0)
   * - 0x01C
     - ``EPDCCH_SIZES``
     - RW
     - [6:0] ``dci_size_1`` (46), [14:8] ``dci_size_2`` (73)
   * - 0x020
     - ``EPDCCH_PRB_LOW``
     - RW
     - PRB of pairs 0 to 3 in [6:0], [14:8], [22:16], [30:24] (0). With EPDCCH enabled,
       the PRBs of the configured pairs must be strictly ascending and below ``n_rb``,
       or ``COMMIT`` gets ERROR.
   * - 0x024
     - ``EPDCCH_PRB_HIGH``
     - RW
     - PRB of pairs 4 to 7, as above (0)
   * - 0x028
     - ``EPDCCH_CANDIDATES``
     - RW
     - Candidates per aggregation level, 4 bits each: [3:0] level 1 (2), [7:4] level 2 (4), [11:8] level 4 (2), [15:12] level 8 (2), [19:16] level 16 (1), [23:20] level 32 (0)
   * - 0x02C
     - ``CARRIER``
     - RW
     - [2:0] ``carrier_indicator`` (0), [8] ``carrier_indicator_enable`` (0), [22:16] ``common_dci_size_1`` (0)
   * - 0x030
     - ``COMMIT``
     - RW
     - Write [0] = 1 to commit 0x004 to 0x02C, a write of 0 does nothing. ERROR while
       the core is not active, a commit is pending, or the staged configuration is
       invalid (:ref:`register-access`). Reads [0] = commit pending.
   * - 0x034
     - ``SUBFRAME``
     - RW
     - [3:0] ``subframe``, [5:4] ``cfi`` (1 to 3), [31:16] ``rnti`` (0). A write hands
       the record to the core, ERROR while the core is not active or a record is
       pending. Reads return the last value written, with [8] = record pending. A
       fabric reset keeps the value while its record is pending. Records with ``cfi``
       0 or ``subframe`` above 9 are discarded as stale (:ref:`subframe-records`).
   * - 0x040
     - ``STATUS``
     - RO
     - [0] commit pending, [1] record pending, [2] core active (out of reset and
       synchronized), [3] configured, [4] aggressor estimates valid. Bits 3 and 4 are
       copies from the core, at most 16 ``fabric_clk`` cycles old, and read 0 while
       bit 2 is 0.
   * - 0x044
     - ``EVENTS``
     - W1C
     - [0] PDCCH phase abandoned, [1] EPDCCH phase abandoned, [2] stale subframe
       record (0). Sticky. A write of 1 clears a bit, and an event in the same cycle
       wins. Cleared by a fabric reset only.
   * - 0x048
     - ``PHASES``
     - RO
     - [7:0] PDCCH phases completed, [15:8] EPDCCH phases completed (0). Each wraps
       at 256 and is cleared by a core reset.

DCI sizes are the code block sizes K with the 16-bit CRC, from 17 to 80.

``CARRIER`` serves cross-carrier scheduling (TS 36.213, sections 9.1.1 and 9.1.4). Set
``carrier_indicator_enable`` when the scheduling cell's DCI formats carry the carrier
indicator field, and ``carrier_indicator`` to the value ``n_CI`` of the carrier whose
candidates this instance decodes. The UE-specific PDCCH space and the EPDCCH set then
start at the offsets of :ref:`search-spaces`. The field lengthens format 0/1A in the
UE-specific space only, so the common space then decodes its size 0 with
``common_dci_size_1`` in place of ``PDCCH.dci_size_1``. Set ``dci_size_1``,
``dci_size_2`` and ``EPDCCH_SIZES`` to the sizes with the field. With the enable clear,
``carrier_indicator`` and ``common_dci_size_1`` are ignored, and the block behaves as
without the register. A read returns the fields as written, like the other staging
registers, and ``CARRIER`` takes effect only with a commit.
