Nisida-RMU interface
====================

Nisida-RMU is the range-match unit of one match-action stage. Each core cycle it takes a 1,024-bit packet header vector and the stage's exact-match result, looks two configured 32-bit key fields up in each of eight tiles of range rules, and returns one merged result eight cycles later. Rules, crossbar selects, merge priorities and the default action are written over APB. This document gives what is seen at the ports and registers of the top level, ``rmu``, and of its tile, ``rmu_tile``.

``ENTRIES`` is the number of rule entries in each tile. It is the only parameter of the tile, and its value is given in *Nisida-RMU plan*, section "Sizing". All figures below that depend on it are written in terms of it.

Ports of ``rmu``
----------------

=================  =====  =====  ==========================================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================================
``clk``            in     1      core clock, 1.35 GHz
``rst_n``          in     1      core reset, active low, asynchronous at the pin
``hdr_valid``      in     1      header vector valid
``hdr_data``       in     1024   header vector, container c in bits 32c+31 to 32c
``hdr_ready``      out    1      header port accepts a header in this cycle
``em_hit``         in     1      exact-match hit of the same header
``em_action``      in     20     exact-match action pointer
``res_valid``      out    1      merged result valid
``res_hit``        out    1      some source hit
``res_action``     out    20     winning action pointer, or the default action on a miss
``res_source``     out    4      0 for the exact match or a miss, 1 to 8 for tiles 0 to 7
``res_entry``      out    6      entry index in the winning tile, else 0
``pclk``           in     1      APB clock, 250 MHz, asynchronous to ``clk``
``presetn``        in     1      APB reset, active low, asynchronous at the pin
``apb_psel``       in     1      APB select
``apb_penable``    in     1      APB enable
``apb_pwrite``     in     1      APB write
``apb_paddr``      in     16     APB byte address
``apb_pwdata``     in     32     APB write data
``apb_prdata``     out    32     APB read data
``apb_pready``     out    1      APB ready
``apb_pslverr``    out    1      APB error
``scan_mode``      in     1      test mode, low in functional operation
``scan_en``        in     1      scan shift enable, low in functional operation
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs
=================  =====  =====  ==========================================================

Every output is driven by a register. In functional operation ``scan_mode`` and ``scan_en`` are held low and ``scan_in`` is ignored. The scan chains are added by the flow after synthesis, so ``scan_out`` is driven low in the RTL.

Lookup
------

A header is accepted in a cycle in which ``hdr_valid`` and ``hdr_ready`` are both high. A header accepted in cycle n gives one result, with ``res_valid`` high in cycle n+8. A cycle in which no header is accepted gives ``res_valid`` low eight cycles later. One header can be accepted in each cycle. Whenever ``res_valid`` is low, ``res_hit``, ``res_action``, ``res_source`` and ``res_entry`` are zero.

For each tile t (0 to 7) the crossbar selects key A from container ``XSEL[2t]`` and key B from container ``XSEL[2t+1]`` of the header. Entry e of tile t matches the header when the entry is valid and

* ``LO_A <= key A <= HI_A`` and
* ``LO_B <= key B <= HI_B``,

with all compares unsigned and inclusive. An entry with a low bound above its high bound does not match. Tile t hits when any of its entries matches, and its winner is the lowest matching entry index, with that entry's action pointer.

The merge has nine sources: source 0 is the exact match (``em_hit`` and ``em_action``), and source t+1 is tile t. Each source s has a 4-bit priority ``PRIO[s]``. Among the sources that hit, the one with the lowest priority value wins, and of equal values the lowest source number wins. The result is then:

=====================  ==================  ==========================  ================
Case                   ``res_hit``         ``res_action``              ``res_source``
=====================  ==================  ==========================  ================
exact match wins       1                   ``em_action``               0
tile t wins            1                   winning entry's action      t+1
no source hits         0                   ``DEFAULT_ACTION``          0
=====================  ==================  ==========================  ================

``res_entry`` is the winning entry index when a tile wins and 0 otherwise. ``em_hit`` and ``em_action`` are sampled in the cycle in which their header is accepted.

Register map
------------

Addresses are byte addresses on ``apb_paddr``. All registers are 32 bits wide. Bits that a register does not hold read as 0 and are ignored on a write.

=================================  ========  ======  ===========================  ===================================================
Address                            Name      Access  Reset                        Contents
=================================  ========  ======  ===========================  ===================================================
0x0000                             ID        RO      0x524D01xx                   bits 31 to 8 fixed, bits 7 to 0 ``ENTRIES``
0x0004                             STATUS    RO      0                            bit 0 ``core_ready``
0x0100 + 4k, k = 0 to 15           XSEL[k]   RW      0                            bits 4 to 0 container of key k
0x0200 + 4s, s = 0 to 8            PRIO[s]   RW      s                            bits 3 to 0 priority of source s
0x0280                             DEFAULT   RW      0                            bits 19 to 0 default action
0x1000(t+1) + 32e + 4w             ENTRY     RW      see below                    word w of entry e of tile t
0x1000(t+1) + 0x800 + 4w           STAGE     RO      none                         staging word w of tile t
=================================  ========  ======  ===========================  ===================================================

Key k feeds tile k/2 (rounded down) as key A when k is even and as key B when k is odd. In the entry and staging windows t is 0 to 7, e is 0 to ``ENTRIES`` - 1 and w is 0 to 4:

=====  ===========  ==========================================================
w      Word         Contents
=====  ===========  ==========================================================
0      ``LO_A``     low bound of key A
1      ``HI_A``     high bound of key A
2      ``LO_B``     low bound of key B
3      ``HI_B``     high bound of key B
4      ``CTRL``     bit 31 ``valid``, bits 19 to 0 action pointer
=====  ===========  ==========================================================

All other addresses are unmapped. An access to an unmapped address, a write to a read-only register or to the staging window, and any access with ``apb_paddr`` bits 1 to 0 not zero end with PSLVERR and have no effect.

Rule writes
-----------

Each tile has one staging register of five words. A write to word 0 to 3 of any entry of tile t loads staging word w of tile t and changes no entry. A write to ``CTRL`` of entry e of tile t loads staging word 4 and commits all five staging words to entry e. A commit writes whatever is staged, and software must therefore restage all four bounds before each commit. A commit with ``valid`` clear deletes the entry.

A read of word 0 to 3 of an entry returns its committed bound, and a read of ``CTRL`` returns its committed ``valid`` and action pointer. A read of the staging window returns the staged word, with word 4 in the layout of ``CTRL``. Bounds, action pointers and staging words are not reset, so they read as undefined until first written. ``valid`` is cleared by the core reset.

A commit is atomic for lookups. Each result is the lookup of its header in the table before the commit or in the table after it, not a mix of the two, and once one header sees the new entry all later headers do. A header accepted at a ``clk`` edge before the ``pclk`` edge that begins the setup phase of the committing write sees the old entry, and one accepted at a ``clk`` edge after the ``pclk`` edge at which ``apb_pready`` is sampled high sees the new one. In between the order is free.

The same rule, with the same window, holds for a write to ``XSEL``, ``PRIO`` or ``DEFAULT``. Each header is looked up under one setting of each key select, merged under one setting of all nine priorities and given one default action, the old or the new. A header's two keys of one tile are selected by separate registers, so writes to both are two changes.

APB access
----------

The APB slave follows APB3. An access has a setup cycle (``apb_psel`` high, ``apb_penable`` low) and then access cycles (both high) until the slave raises ``apb_pready``. Each access has at least one wait state. ``apb_pready`` is high for one cycle at the end of each access, with ``apb_pslverr`` and, on a read, ``apb_prdata``. A read that ends with PSLVERR returns 0. In all other cycles ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low.

ID and STATUS are served in the APB domain and complete in the second access cycle. All other accesses are handed to the core domain by a four-phase request and acknowledge and complete after both synchronizers and the core's processing. Every access to a core register ends, normally or with PSLVERR, with ``apb_pready`` high at the latest in the 16th ``pclk`` cycle after its setup cycle, or after the end of the hold when it starts in the hold after an APB reset. Accesses are handled one at a time and take effect in the order in which they complete.

``core_ready`` is low while the core domain is in reset and for 64 ``clk`` cycles after its reset ends, and it reaches STATUS through a two-flop synchronizer. An access to a core register ends with PSLVERR and no effect when STATUS reads 0 in the cycle in which the slave takes it up: its setup cycle, or the end of the hold for an access that starts in the hold after an APB reset. An access that is waiting when STATUS falls ends with PSLVERR, and a write that ended so may have loaded a staging word. A write to ``XSEL``, ``PRIO`` or ``DEFAULT`` that ended so may have acted on lookups before the reset. A control-word write that was waiting when the core reset began may also have committed its entry before the reset cleared the ``valid`` bits. After the reset that entry is invalid like all others, and its bounds and action read either their old values or the staged ones until the entry is written again.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins. Each passes a two-flop synchronizer in its domain and is then distributed as a synchronous reset. Its release is therefore seen two to four cycles after the pin rises. Each must be held low for at least three cycles of its own clock, with that clock running.

A core reset (``rst_n`` alone) clears the ``valid`` bit of each entry, sets ``XSEL``, ``PRIO`` and ``DEFAULT`` to their reset values and empties the lookup pipeline. Results of headers accepted in the eight cycles before the reset reaches the core may be lost, and a result that is delivered is the lookup of its header in the tables before the reset. ``hdr_ready`` is low while the header pipeline is in reset and goes high at the third or fourth rising edge of ``clk`` after ``rst_n`` rises (the fourth when the synchronizer's first stage does not resolve), in the first cycle in which a header can be accepted. A header in that cycle is accepted and gives its result. The APB domain goes on serving ID and STATUS, and ends core accesses with PSLVERR until ``core_ready`` is high again. The core accepts a request only when its rising edge is seen while ``core_ready`` is high, and a request raised before or during its reset is therefore ignored until it falls.

An APB reset (``presetn`` alone) returns the slave to idle and leaves tables, selects, priorities and lookups unchanged. A core access in progress when it comes may or may not take effect, and no acknowledge of it is taken for a later access. The master holds ``apb_psel`` and ``apb_penable`` low while ``presetn`` is low, as APB requires. From the first ``pclk`` edge after ``presetn`` falls and for 16 ``pclk`` cycles after its synchronized release, ``apb_pready`` stays low, and an access is completed only in its access phase. An access cut off by the reset is therefore not completed in a later one. An access may start in the first cycle after ``presetn`` rises, and it waits and is then handled like any other access.

With both resets applied together, the unit comes up as after each alone. After reset no output is unknown.

Ports of ``rmu_tile``
---------------------

==================  =====  =====  =========================================================
Port                Dir    Width  Description
==================  =====  =====  =========================================================
``clk``             in     1      core clock
``rst_n``           in     1      synchronous reset, active low, from a register of the top
``key_valid``       in     1      key pair valid
``key_a``           in     32     key A
``key_b``           in     32     key B
``cfg_write``       in     1      configuration write to this tile
``cfg_read``        in     1      configuration read from this tile
``cfg_addr``        in     10     bits 11 to 2 of the offset in the tile's window
``cfg_wdata``       in     32     write data
``cfg_rdata``       out    32     read data
``match_valid``     out    1      result valid
``match_hit``       out    1      some entry matched
``match_entry``     out    6      lowest matching entry, else 0
``match_action``    out    20     its action pointer, else 0
``scan_en``         in     1      scan shift enable
``scan_in``         in     2      scan chain inputs
``scan_out``        out    2      scan chain outputs
==================  =====  =====  =========================================================

Keys presented in cycle n give ``match_*`` in cycle n+4. ``rst_n`` acts one cycle after the pin, so the tile takes keys and configuration accesses from the second cycle in which ``rst_n`` is high. When ``match_valid`` is low the other ``match_*`` outputs are zero, and on a miss ``match_entry`` and ``match_action`` are zero.

``cfg_addr`` bit 9 selects the staging window, bits 8 to 3 the entry and bits 2 to 0 the word. The tile registers ``cfg_*`` at its pins. A write presented in cycle n loads its staging word at the end of cycle n+1. A commit presented in cycle n gives the entry its bounds and ``valid`` at the end of cycle n+1 and its action one edge later. A read presented in cycle n gives its data on ``cfg_rdata`` in cycle n+2. A read presented in the cycle after a commit to the same entry returns its new bounds and ``valid`` and its old action pointer. In all other cycles ``cfg_rdata`` is zero. Only mapped addresses are presented, and at most one of ``cfg_write`` and ``cfg_read`` is high.
