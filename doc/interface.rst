REP interface
=============

REP is the register-equality predictor and alias unit beside rename. Every port is synchronous to the rising edge of
``clk`` in functional mode. A transfer is the set of values on a port group in one cycle in which its valid is
asserted. Cycle numbers below count rising edges of ``clk``, and "at the end of cycle t" means at the edge that closes
cycle t. ``W`` is the parameter ``WIN_DEPTH`` (32, set after the first synthesis; 32 to 96 accepted).

Ports
-----

Decode (north edge)
~~~~~~~~~~~~~~~~~~~

=====================  =====  =========  =====================================================================
port                   width  direction  meaning
=====================  =====  =========  =====================================================================
``dec_valid``          1      in         a rename group or a configuration packet is presented
``dec_cfg``            1      in         with ``dec_valid``, the transfer is a configuration packet
``dec_pc``             48     in         group PC; for a packet, bits 7:0 are the register address
``dec_hist``           64     in         global history of the group, bit 0 the most recent; for a packet,
                                         bits 31:0 are the register data
``dec_lane_valid``     6      in         bit j: lane j holds an instruction that writes a register
``dec_lane_elig``      6      in         bit j: lane j may be aliased
``dec_lane_noalias``   6      in         bit j: lane j is looked up and trained but not aliased
``dec_lane_dst``       36     in         bits 6j+5:6j, the architectural destination of lane j
=====================  =====  =========  =====================================================================

Rename registers (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========  =====================================================================
``ren_valid``          1      in         rename presents the destination registers of the group in S3
``ren_preg``           48     in         bits 8j+7:8j, the physical register that rename allocated to lane j
``ren_recover``        1      in         a squash of renamed instructions
``ren_recover_seq``    10     in         with ``ren_recover``, the first discarded sequence number
=====================  =====  =========  =====================================================================

Alias result (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========  =====================================================================
``ali_valid``          1      out        a group's result
``ali_lane_alias``     6      out        bit j: lane j is aliased and must not use its own ``ren_preg``
``ali_preg``           48     out        bits 8j+7:8j, the final register of lane j
``ali_meta``           168    out        bits 28j+27:28j, the prediction record of lane j
=====================  =====  =========  =====================================================================

Validation and flush (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========  =====================================================================
``val_valid``          4      in         bit i: port i carries an executed aliased instruction
``val_tag``            32     in         bits 8i+7:8i, the core's tag for port i
``val_result``         256    in         bits 64i+63:64i, the executed result
``val_alias``          256    in         bits 64i+63:64i, the value read from the aliased register
``flush_valid``        4      out        bit i: port i's check failed one cycle earlier
``flush_tag``          32     out        bits 8i+7:8i, the tag of port i's last transfer
=====================  =====  =========  =====================================================================

Commit, decrement and release (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit slot 0 is older than slot 1 when both are valid. Either slot may be valid alone. Field k of a slot occupies the
bits of slot k in each bus.

=====================  =====  =========  =====================================================================
``cm_valid``           2      in         bit k: slot k holds a committed register-writing instruction
``cm_elig``            2      in         bit k: the instruction was eligible when it was renamed
``cm_pc``              96     in         bits 48k+47:48k, the group PC that decode presented
``cm_hist``            128    in         bits 64k+63:64k, the group history that decode presented
``cm_lane``            6      in         bits 3k+2:3k, the lane (0 to 5)
``cm_dst``             12     in         bits 6k+5:6k, the architectural destination
``cm_result``          128    in         bits 64k+63:64k, the committed result
``cm_meta``            56     in         bits 28k+27:28k, the record that ``ali_meta`` carried for it
``cm_dec_valid``       8      in         bit i: decrement port i is used
``cm_dec_preg``        64     in         bits 8i+7:8i, the register whose alias count is decremented
``cm_free_valid``      8      in         bit i: release request port i is used
``cm_free_preg``       64     in         bits 8i+7:8i, the register whose release is requested
``fl_valid``           8      out        bit g: a register of group g (numbers 32g to 32g+31) is released
``fl_preg``            64     out        bits 8g+7:8g, the released register
=====================  =====  =========  =====================================================================

Clock, reset and test (north and west edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========  =====================================================================
``clk``                1      in         core clock, 850 MHz
``rst_n``              1      in         synchronous reset, active low
``scan_clk``           1      in         scan shift clock, 100 MHz, used only when ``test_mode`` is high
``test_mode``          1      in         selects ``scan_clk`` at the clock root; static
``scan_en``            1      in         shift enable of every scan flop and clock gate
``scan_in``            16     in         chain inputs
``scan_out``           16     out        chain outputs (0 in the RTL, connected by scan insertion)
=====================  =====  =========  =====================================================================

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is not read.

Prediction record
-----------------

``ali_meta`` and ``cm_meta`` use one 28-bit layout for each lane or slot.

=======  ==============  ==========================================================================
bits     field           meaning
=======  ==============  ==========================================================================
9:0      ``seq``         sequence number of the lane's destination
11:10    ``provider``    table that provided the lookup (1, 2 or 3), 0 when no table hit
18:12    ``distance``    distance of the provider's entry, 0 without a provider
21:19    ``confidence``  confidence of the provider's entry, 0 without a provider
23:22    ``useful1``     ``useful_1`` of the lookup (see Tables)
25:24    ``useful2``     ``useful_2`` of the lookup
27:26    ``useful3``     ``useful_3`` of the lookup
=======  ==============  ==========================================================================

The core returns the record unchanged in ``cm_meta`` when the instruction commits.

Configuration registers
-----------------------

A configuration packet is a decode transfer with ``dec_cfg`` set. It carries no rename group, so no alias result
follows it. The register at address ``dec_pc[7:0]`` is written with ``dec_hist[31:0]`` at the end of the packet's
cycle, so the new value applies in every stage from the next cycle on. A packet to any other address has no effect.
No register can be read.

=======  ==============  ======  ========  ===============================================================
address  register        bits    reset     meaning
=======  ==============  ======  ========  ===============================================================
0x00     ``control``     0       1         predict enable: lookups are issued
                         1       1         alias enable: lanes may be aliased
                         2       1         train enable: eligible commits push training records
                         6:4     0b111     table enable mask, bit 4 for table 1
0x01     ``threshold``   2:0     2         least confidence at which a provider's distance is used
0x02     ``clear``       0       --        writing 1 starts a clear sweep of the tables
=======  ==============  ======  ========  ===============================================================

Each stage samples a setting in the cycle named below. A group in flight when a packet arrives therefore uses the
old value in stages that it has passed and the new value in later ones.

==================  ===========================================================
setting             sampled in
==================  ===========================================================
predict enable      S1, when a lookup is issued
table enable mask   S1 for lookups; the drain cycle for training writes
threshold           S2
alias enable        S4
train enable        T2, when a record would be pushed
==================  ===========================================================

Pipeline and timing
-------------------

A rename group presented on decode in cycle 0 gets its result on ``ali_*`` in cycle 6. Throughput is one group a
cycle, with no stall.

=====  ========================================================================================================
cycle  what happens to group G
=====  ========================================================================================================
0      ``dec_*`` are registered.
1      S1: index, half and tag are computed for each table and lane, and the lookups are issued.
2      S2: lookups complete; provider and prediction are registered.
3      S3: ``ren_*`` of G are registered, and each predicted lane is given a source.
4      S4: the sources are resolved to final registers, sequence numbers are given, and the window is written.
5      S5: each alias is checked against the reference counts.
6      ``ali_*`` carry G's result; kept aliases are counted at the end of the cycle.
=====  ========================================================================================================

Rename must present G's ``ren_valid`` and ``ren_preg`` in cycle 3. A group in S3 whose ``ren_valid`` is low is dropped
and gets no result. ``ren_valid`` in a cycle when S3 holds no group is ignored. A group without valid lanes still gets
a result, with every lane unaliased.

=================  ==========  ===========================================================================
port group         direction   effect
=================  ==========  ===========================================================================
``dec_*``          in          registered at the end of the cycle; result on ``ali_*`` six cycles later
``ren_*``          in          registered at the end of the cycle; ``ren_recover`` acts at the end of it
``val_*``          in          ``flush_*`` change in the next cycle
``cm_valid`` etc.  in          commits enter the hash window at the end of the next cycle and push their
                               records at the end of the cycle after that
``cm_dec_*``       in          the count changes at the end of the next cycle
``cm_free_*``      in          held is set at the end of the next cycle; the earliest release is then
                               decided in the following cycle and shown on ``fl_*`` one cycle later
=================  ==========  ===========================================================================

Lookup
------

Index and tag
~~~~~~~~~~~~~

``fold_n(x)`` is the exclusive OR of the consecutive n-bit pieces of x, starting at bit 0, with the last piece
zero-extended. ``rotl19(x, k)`` rotates a 19-bit value left by k. Table t (1, 2, 3) uses the newest L_t history bits,
with L_1 = 8, L_2 = 24 and L_3 = 64. For lane j of a group with PC ``pc`` and history ``hist``:

* ``h_t = hist[L_t-1:0]``
* ``index_t = fold_8(pc) ^ fold_8(h_t)``, an 8-bit value; the word address is ``index_t[7:1]`` and the half is
  ``index_t[0]`` (0 for bits 31:0 of the word)
* ``tag_t = fold_19(pc) ^ rotl19(fold_19(h_t), t) ^ (dst << 13)``, where ``dst`` is the lane's 6-bit destination

Training computes the same values from ``cm_pc``, ``cm_hist`` and ``cm_dst``.

Tables
~~~~~~

Each lane has its own bank of three tables, one 128-word by 64-bit memory each. A word holds two entries.

=====  ==============  ================================================================
bits   field           meaning
=====  ==============  ================================================================
31     parity          even parity over bits 28:0, so ``^{entry[31], entry[28:0]}`` is 0
30:29  useful          replacement bits, outside the parity so that aging writes them alone
28:26  confidence      0 to 7
25:19  distance        1 to W; 0 marks an empty entry
18:0   tag             partial tag
=====  ==============  ================================================================

A lookup of table t for lane j is issued in S1 when the group is valid, lane j is valid and eligible, predict
enable is 1, bit t of the table mask is 1 and no clear sweep is active. A lookup that is issued and has no collision is
*sound*. A lookup that meets, in the same cycle, a training write of the whole entry that it reads (same memory, word
and half, not a useful-bit write) reads the entry being written. Any other training or sweep write to the same memory
and word in the same cycle is a collision. For each table:

* ``useful_t`` is the entry's useful bits when the lookup is sound and the parity holds, 1 when the lookup collides,
  and 0 otherwise. A collided table is therefore not taken for allocation (see Training).
* The table *hits* when the lookup is sound, the parity holds, the tag equals ``tag_t`` and the distance is not 0.

The provider is the hitting table with the longest history. ``provider``, ``distance`` and ``confidence`` of the
record come from its entry, and are 0 when no table hits. The lane is *predicted* when its ``dec_lane_noalias`` bit is
0 and it has a provider whose confidence is at least the threshold, and its predicted distance is then the provider's
distance. A lane with ``dec_lane_noalias`` set is looked up and its record is filled as for any other lane, so that its
commit trains the provider, but it is never aliased. It can still be the source of a later lane of its group, which is
then aliased to its ``ren_preg``.

Sources (S3)
~~~~~~~~~~~~

Valid lanes are numbered in lane order. ``a_j`` is the number of valid lanes below lane j. A predicted lane j with
distance d has a source:

* the valid lane k with ``a_k = a_j - d``, when ``d <= a_j`` (an earlier lane of the same group);
* window offset ``o = d - a_j``, when ``a_j < d <= a_j + W``;
* none, otherwise.

Lanes that are not predicted have no source.

Resolution and sequence numbers (S4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps a next sequence number ``next`` (10 bits, 0 after reset). In S4 valid lane j gets sequence number
``next + a_j`` and ``next`` advances by the number of valid lanes. An invalid lane's ``seq`` field is ``next + a_j``
as well, the number that the next valid lane gets. Arithmetic on sequence numbers is modulo 1024.

The producer window records, for each of the last W sequence numbers given, whether the entry is valid and which
physical register holds the destination's value. An entry is written valid with the lane's final register when its
sequence number is given. The entry of sequence number ``s`` is discarded when ``s + W`` is given.

Lanes are resolved in lane order. With alias enable at 0 every lane is unaliased. Otherwise lane j is:

* aliased to the final register of lane k, when its source is lane k;
* aliased to the entry's register, when its source is window offset o, the entry of sequence number ``next - o``
  is in the window and valid, and its register is not the ``ren_preg`` of a valid lane of the group;
* unaliased, otherwise.

The final register of an unaliased lane is its own ``ren_preg``. At the end of S4 the window is updated in this order:
every valid entry whose register equals the ``ren_preg`` of a valid lane of G is invalidated, and then G's entries
are written.

Count check (S5)
~~~~~~~~~~~~~~~~

A lane aliased in S4 to register T keeps its alias when both hold:

* T is live: T is the ``ren_preg`` of a valid lane of G, or T has neither held nor free set;
* ``count[T]`` + (kept lanes of the result now on ``ali_*`` that name T) + (lanes below j in G aliased to T) is at
  most 2.

A lane that fails either test is *refused*. It leaves S5 unaliased, with its own ``ren_preg`` as final register, and at
the end of the next cycle, after that cycle's S4 invalidation, its window entry takes that register.

Every lane that is resolved through a refused lane's window entry after the refusal gets the refused lane's own
register instead of T:

* A lane of the group in S4 in the cycle of the refusal whose alias comes, directly or through earlier lanes of its
  group, from that entry is *redirected*. In S5 it is aliased to the refused lane's own register, and its window entry
  takes that register before the resolution of the group in S4 in that cycle, which therefore sees the new register.
* A lane of the group in S4 in the next cycle that read the entry in S3 while it was being filled is aliased in S4 to
  the refused lane's own register. Whether the read is valid is decided on the register before the correction.
* A later read of the entry sees the corrected register.

A redirected lane is checked by the count test alone, with R, the refused lane's own register, in place of T. R is live,
since rename allocated it to the refused lane, but its count need not be 0, because rename can allocate a squashed
destination again while decrements of its squashed aliases are still to come. A redirected lane counts as aliased to
R for the lanes above it in G, for the increments of the result and for the release of R, which is not released in
that cycle.

At the end of S5 the free bit of the final register of each valid, unaliased lane is cleared.

Result (out)
~~~~~~~~~~~~

In cycle 6 ``ali_valid`` is 1, ``ali_lane_alias`` marks the kept lanes, ``ali_preg`` gives each lane's final register
and ``ali_meta`` each lane's record. At the end of the cycle ``count[T]`` is incremented once for each kept lane that
names T. ``ali_lane_alias``, ``ali_preg`` and ``ali_meta`` hold their values in cycles without a result.

Reference counts and release
----------------------------

Each physical register p (0 to 255) has a count (0 to 3), a held bit and a free bit.

============================  =============================================================================
event                         effect at the end of the cycle
============================  =============================================================================
kept lane on ``ali_*``        count + 1, unless ``ren_recover`` is asserted in that cycle
registered decrement          count - 1 for each decrement port that names p; a decrement of 0 leaves 0
registered release request    held set
release of p                  held cleared, free set, p shown on ``fl_*`` in the next cycle
unaliased lane leaving S5     free of its final register cleared
============================  =============================================================================

Decrements and requests are registered at the end of their cycle and act at the end of the next. Several decrements of
one register in one cycle each count. Increments and decrements of one register in one cycle add, and the result is
held between 0 and 3.

Register p is *releasable* in a cycle when held is set, its count is 0, no kept lane on ``ali_*`` names p and no lane
in S5 is aliased to p in S4, whether or not ``ren_recover`` is asserted. In each group of 32 registers the releasable register with the lowest number is released.
When a release request and the release of one register meet in one cycle, held stays set. When a release and an S5
clear of one free bit meet, the free bit is cleared. Neither happens under the protocol below.

Validation
----------

When ``val_valid[i]`` is 1 in cycle t and ``val_result`` differs from ``val_alias`` on port i, ``flush_valid[i]``
is 1 in cycle t+1; otherwise it is 0 then. ``flush_tag`` of port i takes ``val_tag`` of port i at the end of
every cycle in which ``val_valid[i]`` is 1 and holds otherwise. The four ports are independent.

Training
--------

Commits pass three stages:

* T0, the cycle of the transfer: valid slots are registered.
* T1: each slot's result is folded to a 16-bit hash ``fold_16(result)`` and compared with the hash window. At the end
  of T1 the valid slots enter the hash window, slot 0 first.
* T2: a record is built for each valid, eligible slot and pushed into the training queue, slot 0 first, when train
  enable is 1 and no clear sweep is active.

The hash window holds the hash, ``seq`` and a valid bit of each of the last W commits presented, eligible or not. At
the end of T1, after the new slots enter, every entry whose distance from the newest entered slot, ``(s - e) mod 1024``,
is more than W is invalidated, so that an entry whose sequence number has wrapped never matches. For the slot with
sequence number s, a valid entry or an older slot of the same cycle with sequence number e *matches at distance*
``(s - e) mod 1024`` when the hashes are equal and the distance is 1 to W. The prediction is *correct* when the record
has a provider and some entry matches at the record's ``distance``. The *nearest* distance N is the distance of the
most recently presented match, or 0 when nothing matches.

The queue holds 32 records. With c records at the start of a cycle and r of them drained in it, at most 32 - c + r
are pushed at the end of it, slot 0 first; a record that finds no room is dropped. No counter of dropped records is
kept, since no port could read it.

In each cycle without a sweep the queue drains its oldest record, and also the second oldest when that is for another
lane. Records pushed in a cycle drain from the next cycle on. Each drained record gives at most one write to each
table of its lane, through a write stage register, so that the memory is written at the end of the cycle after the
drain. Tables whose bit in the table mask is 0 in the drain cycle are not written. A lane number of 6 or 7 writes
nothing. With provider p, distance D, confidence C, useful bits u and nearest distance N:

==========================================  ===========================================================
case                                        write
==========================================  ===========================================================
p > 0, correct                              table p: tag, D, min(C + 1, 7), useful min(u_p + 1, 3)
p > 0, not correct, C > 0                   table p: tag, D, C - 1, useful u_p
p > 0, not correct, C = 0                   table p: tag, N, 0, useful u_p (with N = 0 the entry is empty)
p = 0 or not correct, N > 0, some table     the first such table t: tag, N, 0, useful 0
t > p enabled with u_t = 0
p = 0 or not correct, N > 0, no such table  every enabled table t > p: useful bits alone, u_t - 1
==========================================  ===========================================================

A full write stores the entry with its parity in the half given by the index, under a mask of that half. A
useful write stores bits 30:29 of that half alone. Training writes without reading the tables, so two records of one
entry in flight give the second record's write.

Clear sweep
-----------

The memories have no reset. A clear sweep writes zero to every word of all 18 memories, word w in the w-th cycle of
the sweep, over 128 cycles. A sweep starts in the cycle in which the block leaves reset, and in the cycle after a
packet that writes 1 to bit 0 of ``clear``. A packet during a sweep starts it again from word 0. The queue is emptied
at the end of the cycle before the sweep starts and stays empty during it, and a write stage register that holds a
training write in a sweep cycle is discarded. Lookups issued during the sweep miss. Commits enter the hash window as
usual.

Recovery
--------

``ren_recover`` in cycle t acts at the end of cycle t:

* groups in S1 to S5 are dropped: they give no result, no window update (neither their entries nor their
  invalidations) and no free-bit clear;
* the result on ``ali_*`` in cycle t is void: the core ignores it and its kept lanes are not counted;
* window entries with sequence numbers from ``ren_recover_seq`` up to ``next - 1`` are invalidated, and ``next``
  becomes ``ren_recover_seq``.

The group on ``dec_*`` in cycle t is kept. ``ren_recover_seq`` is the number that follows the last surviving
destination, whether or not that number has been given or shown. It is therefore the number of the oldest discarded
destination when one was shown before cycle t. When none was, it is the number after the last one shown before cycle
t, and the discarded range holds only the numbers of the group in S5 and of the result on ``ali_*`` in cycle t, which
is void, or nothing. With an empty range no window entry
is invalidated and numbering continues unchanged.

Reset
-----

``rst_n`` is sampled at every rising edge. Let cycle R be the one at whose end ``rst_n`` is first sampled low, and
cycle E the one at whose end it is first sampled high again.

=====================  ==================================================================================
cycles                 behaviour
=====================  ==================================================================================
R                      a transfer in this cycle may be lost
R + 1 to E + 2         every ``*_valid`` output is 0, and input transfers are ignored
R + 3 onwards, in      the internal reset clears every count and held bit, sets every free bit,
reset                  empties the pipeline, window, hash window and queue, and sets the configuration
                       registers to their reset values
E + 3                  the block leaves reset: the first cycle in which a transfer is accepted; a clear
                       sweep runs from this cycle for 128 cycles
=====================  ==================================================================================

``ali_lane_alias`` is 0 after reset until the first result. The data outputs ``ali_preg``, ``ali_meta`` and
``fl_preg`` are undefined until their first valid after reset, and ``flush_tag`` of port i until the first transfer on
port i. The core rebuilds its own free list on the same reset, so every register starts free.

Protocol
--------

The core must keep these rules; the block does not check them.

* Rename presents ``ren_valid`` and the group's ``ren_preg`` three cycles after decode presents the group, or holds
  ``ren_valid`` low in that cycle to drop the group.
* A physical register is allocated by rename only while it is free in the core's list: after reset, or from the cycle
  in which it is shown on ``fl_*``, or after the core returned it itself (the ``ren_preg`` of an aliased lane, or a
  squashed destination).
* One decrement is sent for each kept alias, when its instruction is squashed or when the next instruction that writes
  the same architectural register commits.
* One release request is sent for each conventional release of a mapping, and none for a register that is already
  held.
* ``ren_recover`` is asserted on every squash of renamed instructions.
* Commits are presented in program order, each with the ``cm_meta`` of its result. Commits may be skipped, but two
  consecutive presented commits differ by less than 1024 - W in sequence number.
* After a validation flush, the core sets ``dec_lane_noalias`` for the instruction whose check failed on every refetch
  until it commits. The core may also set the bit on any other lane. Its table entry is unchanged until then, so without the bit the same alias would be chosen again
  and fail again on every refetch.

No rule is needed on the number of destinations in flight. Each kept alias holds one count until it is decremented,
so at most 768 aliased destinations (three to a register) are outstanding. Every unaliased destination holds a
register of its own, and the 64 committed mappings hold at least 16 registers, so at most 240 unaliased destinations
are renamed and not yet committed. Fewer than 1024 numbers are thus in flight, and a 10-bit sequence number is never
reused among them.

Conflicts
---------

The table gives the outcome wherever two requests meet on one resource in one cycle. Rows marked as protocol errors
cannot occur while the core keeps the protocol, but their outcome is fixed all the same. A test is a run of the
testbench (``+test=NAME``), in which every output is compared with the reference model in every cycle. A name in
parentheses is a directed case of the ``conflicts`` run, and the case generator stops with an error when such a case
does not take place as described.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - requests in one cycle
     - outcome
     - test
   * - two commits of one table entry (one lane, PC, history and destination)
     - Both records are pushed, slot 0 first, and drained in consecutive cycles. The entry keeps the write of slot 1,
       which was built from the same lookup as that of slot 0.
     - ``conflicts`` (``same_entry_commits``)
   * - two commits with equal hashes
     - Slot 1 matches slot 0 at distance ``seq1 - seq0``.
     - ``conflicts`` (``same_entry_commits``), ``distances``
   * - two records of one lane at the head of the queue
     - The second waits for the next cycle.
     - ``conflicts`` (``same_entry_commits``), ``counts``
   * - push into a full queue
     - The record is dropped.
     - ``counts``
   * - training write and lookup of one memory word
     - A lookup of the entry that a full training write stores reads the entry being written. A lookup of the other
       entry of the word, or one that meets a useful-bit write, misses in that table with ``useful_t`` = 1. When its
       record allocates, that table is passed over, and when no longer table is free, aging writes 0 to the useful
       bits of the entry. The write takes place, and a lookup issued in the next cycle sees it.
     - ``conflicts`` (``write_and_lookup``), ``tables`` (``paired_keys``), ``depth32``, ``depth96``
   * - count check refusal and the resolution in S4 of a lane aliased through the refused lane's entry
     - The lane in S4 is redirected in S5 to the refused lane's own register and checked against its count. A lane
       in S4 in the next cycle that read the entry while it was filled is aliased to that register. The refused
       lane's entry takes it at the end of the next cycle (see Count check).
     - ``counts`` (``redirected_increments``, ``resolved_after_refusal``, ``refused_among_kept``), ``recover``
       (``reused_destination``), ``depth32``, ``depth96``
   * - sweep write and lookup
     - The lookup misses.
     - ``conflicts`` (``packet_in_traffic``), ``config``
   * - clear command with records in the queue
     - The queue is emptied at the end of the packet's cycle, and a write staged for a sweep cycle is discarded.
     - ``conflicts`` (``packet_in_traffic``), ``config``
   * - clear command during a sweep
     - The sweep starts again from word 0.
     - ``config``
   * - configuration packet and groups in flight
     - Each stage uses the value that it samples (see Configuration registers). A group decoded one cycle before a
       threshold packet uses the new threshold, and one decoded three cycles before an alias enable packet uses the
       new alias enable.
     - ``conflicts`` (``packet_in_traffic``), ``config``
   * - two lanes of a group aliased to one register
     - Both are kept while the count check allows, lower lane first.
     - ``conflicts`` (``count_limits``), ``aliases``
   * - increment and decrement of one count
     - They add, and the sum is held between 0 and 3. A count of 2 with one increment and one decrement stays 2.
     - ``conflicts`` (``count_limits``)
   * - decrement and count check of one register
     - The check reads the count before the decrement, so a count of 3 refuses the alias.
     - ``conflicts`` (``count_limits``)
   * - several decrements of one register
     - Each counts. With an increment on a count of 0, two decrements leave 0 (protocol error).
     - ``conflicts`` (``count_limits``), ``counts``
   * - release request and an alias decision on one register
     - Decided by held as registered. A lane checked in S5 before held is set keeps its alias, which then holds the
       release until its decrement. A lane checked later is refused.
     - ``conflicts`` (``release_and_alias``), ``release``
   * - release and an alias to that register in S5 or on ``ali_*``
     - The register is not released in that cycle. A lane in S5 is refused, because held is set, and delays the
       release by one cycle, also when ``ren_recover`` drops it. A kept lane on ``ali_*`` holds the release until its
       decrement.
     - ``conflicts`` (``release_and_alias``), ``release``
   * - release request and release of one register (protocol error)
     - Held stays set, so the register is released a second time.
     - ``conflicts`` (``release_and_alias``)
   * - two release requests for one register (protocol error)
     - Held is set once, and the register is released once.
     - ``conflicts`` (``release_and_alias``)
   * - release and S5 clear of one free bit (protocol error)
     - The free bit is cleared, so a later lane may alias the register.
     - ``conflicts`` (``release_and_alias``)
   * - window invalidation and window write by one group
     - Older entries that name a ``ren_preg`` of the group are invalidated first, then the group's entries are written.
     - ``reuse``
   * - ``ren_recover`` and the stages
     - S1 to S5 are dropped, the result on ``ali_*`` is void and not counted, and the group in S0 is kept.
     - ``conflicts`` (``recover_with_flush``), ``recover``
   * - ``ren_recover`` with an empty discarded range
     - S1 to S5 are dropped, no window entry is invalidated, and numbering continues.
     - ``recover``
   * - ``ren_recover`` and ``ren_valid``
     - The group in S3 is dropped and ``ren_valid`` is ignored.
     - ``conflicts`` (``recover_with_flush``), ``recover``
   * - ``ren_recover`` and a configuration packet
     - The packet takes effect from the next cycle.
     - ``conflicts`` (``recover_with_flush``)
   * - ``ren_recover`` and validation
     - Validation does not see the recovery. A flush shown in the recovery cycle stands, and a transfer in that cycle
       gives its flush in the next one.
     - ``conflicts`` (``recover_with_flush``)
   * - validation ports with one tag
     - The ports are independent. Each shows its own compare and takes the tag.
     - ``conflicts`` (``validation_same_tag``)
