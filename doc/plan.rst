REP design
==========

REP, the register-equality predictor and alias unit, sits beside rename in every core. For each six-lane rename
group it predicts which lanes will produce a value equal to that of a recent destination, and gives each such lane
the physical register of that destination instead of its own. Rename maps the lane's architectural destination to the
shared register and returns the lane's own register to its free list. The aliased instruction still executes, and one
of four validation ports compares its result with the shared register's value and requests a flush on a mismatch. A
count of the live aliases on each physical register holds the register's release until the aliases have ended.
Commits train the predictor.

REP is one flat level, ``rep``, on the ASAP7 PDK with the seven-layer stack (M1 to M7), clocked at 850 MHz
(1.1765 ns). At the built window depth of 32 it synthesizes to 74,715 standard cells and 18 table memories
(``fakeregfile_128x64``). It takes one group a cycle without stalls and returns each group's result on ``ali_*`` six
cycles after decode presented it. The ports, the configuration registers and the behaviour seen at them are specified
in *REP interface*, and this document does not repeat them.

Decode and rename sit to the north of the block, execution and its result check to the south, and commit and the
free list to the east. The scan ports are on the west edge.

Units
-----

Every unit is a module of its own.

================  ==========================================================================
module            contents
================  ==========================================================================
``rep_index``     decode input registers (S0), index, half and tag for each table and lane
                  (S1), read addresses and read enables of the 18 memories
``rep_bank``      one per lane, six in all, with the lane's three memories through
                  ``rep_ram``, half select, parity check, tag compare, provider select,
                  threshold test, S2 registers, and the selection of the lane's write bus
``rep_window``    final register and valid bit of the last ``WIN_DEPTH`` destinations, six
                  reads and six writes a cycle, invalidation on reuse and on recovery
``rep_alias``     S3 sources and chain roots, S4 resolution and sequence numbers, S5 count
                  check, output registers
``rep_refcnt``    256 counts with their held and free bits, eight release encoders
``rep_validate``  four 64-bit compares and the flush registers
``rep_train``     T0 to T2, result hash, hash window, 32-entry queue, drain, write stage and
                  two write buses per table
``rep_config``    configuration packets, control and threshold registers, clear sweep
                  counter
``rep_ram``       wrapper of one ``fakeregfile_128x64``
``rep_cg``        wrapper of one ``ICGx1_ASAP7_75t_L`` clock gate, ``SE`` driven by
                  ``scan_en``
``rep_clkmux``    root clock multiplexer of named kit cells, a ``BUFx4_ASAP7_75t_L`` on
                  each clock port, an ``INVx1_ASAP7_75t_L`` on ``test_mode`` and an
                  ``AO22x2_ASAP7_75t_L``
``rep_reset``     input reset register and the two replicated stages that drive the
                  internal reset
================  ==========================================================================

Size
~~~~

The plan estimated 56,500 cells at ``WIN_DEPTH`` 64, and the depth was to bring the block to about 50,000. The flow's
synthesis (``flow/synth.tcl``, flattened) gives 68,428 standard cells at depth 32 (r16, commit 6de511d, whose RTL is
that of RTL freeze), 8,369 of them flip-flops and 142 clock gates. The synthesis log has no count by unit, so the
RTL of the same commit was synthesized once more with the hierarchy kept (``read_slang --keep-hierarchy`` and
``synth`` without ``-flatten``) and otherwise the settings of ``flow/synth.tcl``. That run is not part of the flow,
and its script is not kept. It gives 69,349 standard cells, 921 (1.3%) more than the flat netlist, because no logic
is shared or removed across the boundaries of the units. After the training queue's read select was recoded as
one-hot places (r18, commit f19a3a7), the flat netlist has 67,599 standard cells, 8,396 of them flip-flops. The
mends to the refused lane's entry, the lookup of an entry being written and the emptied entry (r30) bring it to 74,715
standard cells, 8,731 of them flip-flops, mostly for the correction port of the producer window, the register of the
written entry in each table and the redirection in S5. The table below is of the hierarchical run before them.

================================  ========  ============  ===========  ========
module                            planned   synthesized   flip-flops   buffers
================================  ========  ============  ===========  ========
``rep_refcnt``                    15,000    25,726        1,223        3,041
``rep_train``                     18,000    23,189        5,155        2,011
``rep_window``                    10,000    7,606         330          1,141
``rep_alias``                     3,000     6,070         850          506
``rep_bank`` (six)                5,000     5,251         546          423
``rep_index``                     3,000     821           187          226
``rep_validate``                  1,500     493           36           33
``rep_config``                    1,000     86            17           2
``rep_reset``, ``rep_clkmux``,              107           25           23
top level
total                             56,500    69,349        8,369        7,406
================================  ========  ============  ===========  ========

The planned column is at depth 64. At depth 32 the same estimate gives about 47,000, since each entry of the two
windows was taken as about 300 cells. The measured block is about 21,000 cells larger than that, for these reasons:

* The reference counts are decoded far more often than the estimate assumed. Each of the 256 registers watches the
  register numbers of 34 ports a cycle, not 14: six increments, eight decrements, eight release requests, six free-bit
  clears and six S5 reads of count, held and free. Decrements that name one register in one cycle are also merged
  before the update, which compares every pair of the eight ports.
* The training queue holds 32 whole records of 110 bits (lane, the index and tag of each table, the prediction record,
  the correct bit and the nearest distance), 3,520 flip-flops, and the drain picks two of the 32 a cycle. The hash
  window costs about 290 cells an entry in training alone, against the 150 estimated (r01).
* The alias stages carry 10-bit sequence numbers instead of 8 (see `Decisions recorded in the interface`_) and the
  S5 count check sums the count, the increments in flight and the earlier lanes of the group for each lane.
* The mapping buffers every net of high fanout for delay, about ten loads a buffer, and these 7,406 buffers (7,334 in
  the flat netlist) are about a tenth of the cells. The estimate left buffering to placement. Placement removes them
  and buffers the nets again by location, 5,778 buffers in r13, so the placed design had 66,894 cells before the clock
  tree.

The window, the index hash, the validation compares and the configuration came out smaller than estimated. The
least accepted depth is therefore the nearest to the plan (see `Window depth`_), and the outline is sized from the
measured area (see `Outline`_). Nothing was added to reach a size or removed to meet the estimate.

Pipeline
--------

Lookup
~~~~~~

A group advances one stage a cycle from S0 to the output stage, and every stage boundary is a register. What each stage
does to a group is specified in *REP interface*, sections Pipeline and timing, and Lookup. The table gives the unit
that holds each stage, the path that bounds it, and the budget for that path at the slow corner (see `Stage
budgets`_).

=====  ==============  ===================================================  ===========
stage  unit            bounding path                                        budget (ps)
=====  ==============  ===================================================  ===========
S0     ``rep_index``   ``dec_*`` port to S0 register                        563
S1     ``rep_index``   S0 register through the index hash to memory read    985
                       address
S2     ``rep_bank``    memory read data through tag compare and provider    780
                       select to S2 register
S3     ``rep_alias``   ``ren_*`` port to S3 register                        506
S3     ``rep_alias``   S2 register through source and chain root to S3      974
                       register
S4     ``rep_alias``,  window read, root selection, invalidation compare    974
       ``rep_window``  and window write
S5     ``rep_alias``,  count read, in-flight sums and count test to output  974
       ``rep_refcnt``  register
out    ``rep_alias``   output register to ``ali_*`` port                    385
=====  ==============  ===================================================  ===========

S3 collapses chains on lane numbers rather than on registers. Every source points to an earlier lane or to the window,
so S3 records for each lane the root lane whose source is the window or which has no source. S4 then makes one window
read and one liveness check per root and gives each lane the final register of its root, which keeps S4 to one
register-to-register cycle.

The count check decides late in S5, and the window fill and the bypass into S4 cannot wait for it. Both therefore take
a lane's S4 target, and a lane that S5 refuses is mended one cycle later from the result registers: its window entry
is rewritten with its own register, a read of that entry in S3 in the same cycle takes the new value, a lane
resolved in S4 from the entry's fill bypass takes the new value there, and a lane of the next group that was aliased
through the entry is redirected in S5 to the same register. A refused lane's own register holds the value that its
target was predicted to hold, so aliasing goes on through it. An entry that kept a refused target would pass that
target on to every later instance of a loop, each refused in turn, and the register would stay named in S4 and
unreleased while the loop ran.

A redirected lane is checked against the count of its new register like any other alias, because that register can
be a squashed destination that rename allocated again while decrements of its squashed aliases are still queued. Its
S5 read of count, held and free takes the new register in place of its S4 target. Lane pairs are
compared on the registers that they carry after redirection, both for the count check and for merging the increments
of one register in the result. No S4 target and no kept lane of the result can name a redirected lane's new register,
because rename allocated it to a lane of the result, so only pairs of lanes redirected through one entry are compared
beside the S4 targets.

Each lane's S2 result (the 7-bit predicted distance and 18 bits of its record) crosses
the memory block eastwards on M6 to ``rep_alias``.

Training, counts and validation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ================  =======================================================  ===========
stage     unit              bounding path                                            budget (ps)
========  ================  =======================================================  ===========
T0        ``rep_train``     ``cm_*`` commit port to T0 register                      563
T1        ``rep_train``     result hash and compare with the hash window             974
T2        ``rep_train``     match vector to record and queue push                    974
drain     ``rep_train``     queue read, update rule and write stage register         974
write     ``rep_train``     write stage register to memory write port                985
count in  ``rep_refcnt``    ``cm_dec_*`` and ``cm_free_*`` ports to input registers  563
count     ``rep_refcnt``    count update, held and free bits, release encoders       974
release   ``rep_refcnt``    release register to ``fl_*`` port                        442
validate  ``rep_validate``  ``val_*`` ports through the compare to flush register    401
flush     ``rep_validate``  flush register to ``flush_*`` port                       385
========  ================  =======================================================  ===========

The compare is placed ahead of the flush register, so only the four flush bits and the four 8-bit tags are registered
instead of the 548 input bits.

Stage budgets
~~~~~~~~~~~~~

A budget is the delay of logic and wire that a path may have at SS (0.63 V, 100 C) before the 5% derate, with the
figures below.

=========================  ==========  ==============================================================
quantity                   value (ps)  source
=========================  ==========  ==============================================================
period T                   1176.5      850 MHz
setup uncertainty U        35
clock derate allowance c   10          5% of two uncommon clock branches of 100 ps each (estimate)
flip-flop clock to output  83.5        ``SDFHx1_ASAP7_75t_L``, LVT SS Liberty, clock slew 80 ps,
                                       load 2.88 fF
flip-flop setup            20.8        same cell, data slew 40 ps, clock slew 80 ps
port register offset s     59          largest offset from the mean clock arrival (see `Clock tree`_)
memory read                239.8       218 ps from the typical-only model, derated 10%
memory input setup         55.0        50 ps from the typical-only model, derated 10%
memory clock gate          48.5        ``ICGx1_ASAP7_75t_L`` at SS, 80 ps in, 5.76 fF
=========================  ==========  ==============================================================

The clock slew of 80 ps is the Liberty table point above the 60 ps limit at TT. The budgets below apply a derate of
1.05 to cells and wires and are rounded down to the picosecond.

===========================================  ===============================================================  ===========
path                                         budget                                                           result (ps)
===========================================  ===============================================================  ===========
register to register                         (T - U - c - setup) / 1.05 - clock-to-output                     974
``dec_*``, ``cm_*`` (470 ps) to register     (T - U - s - setup - input delay) / 1.05                         563
``ren_*`` (530 ps) to register               same                                                             506
``val_*`` (640 ps) to register               same                                                             401
register to ``ali_*``, ``flush_*`` (590 ps)  (T - U - s - output delay) / 1.05 - clock-to-output              385
register to ``fl_*`` (530 ps)                same                                                             442
register to memory input                     (T - U - c - memory setup + 0.95 gate) / 1.05 - clock-to-output  985
memory to register                           (T - U - c - setup - 1.05 gate - memory read) / 1.05             780
===========================================  ===============================================================  ===========

Input and output delays are measured from the mean clock arrival at the block's registers, and a port register may be
clocked up to 59 ps away from that mean, so s is taken off every port path. The memory clock arrives one gate delay
after the registers (see `Clock tree`_), which helps the address paths and costs the read path. The figures that
include the memory read and setup rest on the typical-only memory model and are estimates.

Memories
--------

Each lane has a bank of three tables, one ``fakeregfile_128x64`` each, for 18 memories. A memory has 128 words of 64
bits, a read port on ``rclk`` and a write port on ``wclk`` with a bit write mask, and measures 8.36 x 33.6 um with every
pin on one 33.6 um edge in M4. A word holds two 32-bit entries. The lookup index gives the word address (bits 7:1) and
the half (bit 0), so each table has 256 entries per lane. The entry fields and their bit positions are specified in
*REP interface*, section Tables.

Because the tables are banked by lane, a lookup never competes with another lane's lookup, and each memory sees at most
one read and one write a cycle. The read clock is gated by the lookup's read enable and the write clock by the write
enable. A training write carries the entry in both halves of the data and selects its half with the mask (a useful-bit
write masks bits 30:29 of that half alone). Each table has two write buses, because the queue drains up to two records
a cycle for different lanes. A bus carries the word address, the half, the entry and the kind of write, and every
memory of the table selects the bus that names its lane. Each memory therefore has about 52 distinct input nets (read
address and enable, write address and enable, 32 data bits and four mask nets), 936 in all.

The memories have no reset. A clear sweep writes zero to one word of all 18 memories a cycle through the write buses,
with a full mask, and covers the 128 words in 128 cycles (150.6 ns). It runs after every reset and after a clear
command. A lookup that meets a full training write of the entry that it reads takes that entry from the write bus
through a register of its own, because an entry trained in every cycle would otherwise never be found and would be
allocated again on every commit. A lookup that meets any other training or sweep write to the same word in the same
cycle is a collision, and the bank treats it as a miss in that table. The testbench model of the memory returns the
word being written in that case, so a bank that omitted the collision check would report a hit that the reference
model does not.

A collided lookup reports useful bits 1 for its table, and training does not allocate into a table with nonzero
useful bits. Two keys that share a word and are trained in turn would otherwise keep allocating into that word, where
each write of one key meets the next lookup of the other, and the loop would seldom be predicted. The record allocates
in a longer table instead, or ages the collided entry to useful bits 0 when every longer table is taken. A parity
error is also a miss, and reports useful bits 0 because the entry is lost and can be replaced. Parity covers bits 28:0
and not the useful bits, so a useful-bit write leaves the parity correct.

The kit's Liberty for the memory is typical-only (0.7 V, 25 C). Setup at SS applies a 10% derate to it, and the figures
that depend on it are estimates. The memory inputs have a 50 ps hold requirement, so hold buffers are expected on many
of the 936 input nets at FF. They are placed in the lane channels.

Reference counts
----------------

Each of the 256 physical registers has a 2-bit count of live aliases, a held bit and a free bit, 1,024 flip-flops in
all. The events that change them, and the exact rule for a release, are specified in *REP interface*, section
Reference counts and release.

The counts respect the conventional register life cycle described in "Speculative Early Register Release"
(Alastruey et al.), section 2. A physical register is allocated when the instruction that defines it is renamed, and it
returns to the free list when the next instruction that writes the same architectural register commits. REP adds
further architectural mappings to an allocated register, one for each kept alias. Each of these ends in the same way,
when the aliased instruction is squashed or when the next writer of its own architectural register commits, and the
core then sends one decrement. The release request marks the end of the original mapping and sets held. The register is
released only when held is set and no alias is live or in flight, so the count delays the conventional release and
never advances it. The free bit covers the time from release until the register is renamed again, and no alias may name
a held or free register. The early-release scheme of the same paper is not used. The predictor takes from that paper's
last-use predictor (section 3.2) only its organisation, a table tagged by the PC and trained at commit.

Every register watches 14 count ports a cycle (six increments from the output stage and eight decrements). The update
decodes each port's 8-bit register number once, sums the increments and decrements that select each register, and
holds the result between 0 and 3. The eight release ports serve fixed groups of 32 registers, each with a priority
encoder that picks the lowest releasable number. Reset clears every count and held bit and sets every free bit, in
step with the core, which rebuilds its own free list on the same reset.

Clocks, reset, modes and test
-----------------------------

==============  ==========  ============  ==================================================
clock           source      period        use
==============  ==========  ============  ==================================================
``clk``         north port  1.1765 ns     all logic and memories in mode ``func``
``scan_clk``    west port   10 ns         shift in mode ``shift``
==============  ==========  ============  ==================================================

``rep_clkmux`` at the root of the tree selects ``scan_clk`` when ``test_mode`` is high. It is built from named kit
cells, which the flow keeps unsized and in place, so that each clock port meets a buffer and the tree starts from the
same cell in every run. ``test_mode`` is static, so the two clocks are never active together. Each mode's constraints
define only the clock of that mode and hold ``test_mode`` by case analysis.

========  =============  ===========  ==================================================
mode      ``test_mode``  ``scan_en``  purpose
========  =============  ===========  ==================================================
func      0              0            functional operation at 850 MHz
shift     1              1            scan load and unload at 100 MHz
========  =============  ===========  ==================================================

Every flip-flop is a scan flip-flop (``SDFHx*``). The ASAP7 scan cells have only an inverting output and no
asynchronous reset, so chains invert between cells and every reset is synchronous. The 8,369 flip-flops form 16
chains of 523 or 524 (r16), with ``scan_in`` and ``scan_out`` on the west edge. The chains are stitched after global
placement and visit the registers of one clock gate at a time, because a link between two gate groups needs hold
buffers (r12). Every chain starts and ends in a buffer, so that no scan port meets a register. A full load takes 524
shift cycles (5.24 us). The scan ports have 4 ns (40% of the shift period) on either side. The chains' ports and
order are listed for integration in *REP integration*, section Scan.

``clk`` is the only functional clock domain, so ``rst_n`` resets the whole function and nothing is reset alone.
``rep_reset`` registers ``rst_n`` at the input and drives the internal reset through two replicated register stages,
one copy for each unit. The ``*_valid`` outputs are forced low from the first reset register and input transfers are
ignored until the block leaves reset. The cycle counts are specified in *REP interface*, section Reset. The scan clock
has no reset of its own.

Clock gates are ``rep_cg`` instances on the producer window, the hash window, each queue entry, the stage payload
registers, the configuration registers, each group of 32 reference counts, and each memory's ``rclk`` and ``wclk``, 142
in the synthesized netlist. ``SE`` of every gate is driven by ``scan_en``, so all gates are open during shift. The
enable of every gate that guards reset state includes the internal reset, so the state behind it is cleared by a reset.

Timing is signed off for setup at SS (0.63 V, 100 C) and for hold at SS and FF, with a 5% derate on cells and nets
(10% on the memories), 35 ps setup uncertainty and 8 ps hold uncertainty. LVT is the main threshold voltage for logic,
flip-flops and the clock tree. SLVT is used only where a path needs it and is limited to 35% of cells. Hold buffers
are RVT.

Floorplan
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze (commit 22337b6) from the synthesized area at 50% starting utilization, counting
standard cells and memories over the core area. The floorplan stage sets it as fixed then, whatever netlist it reads.

==========================  ==================================================  ============
item                        basis                                               area (um2)
==========================  ==================================================  ============
standard cells              68,428 cells of the synthesized netlist             8,915
memories                    18 x 8.36 x 33.6                                    5,056
total                                                                           13,971
core at 50%                                                                     27,942
==========================  ==================================================  ============

At 1.6:1 this core would be 211.4 x 132.2 um. Each side is rounded to a whole multiple of 2.16 um, the common step of
the 0.27 um rows and the 0.048 um M4 tracks, so that rows, memory pins and pin tracks line up from the core origin.
This gives a core of 211.680 x 131.760 um (27,891 um2, aspect 1.607, 50.1% at sizing) inside a die of
216.000 x 136.080 um (29,393 um2), with the core inset by 2.16 um on every side.

The first outline, 204.864 x 127.98 um, came from the estimate of 50,000 cells and was replaced at freeze (see
`Size`_). The RTL changes after freeze add standard cells to the same outline. The netlist of the mends to the refused
lane's entry, the lookup of an entry being written and the emptied entry (r30) fills it to 53.2% at the floorplan
(9,769 um2 of standard cells).

Placement
~~~~~~~~~

The memory block fills the west of the core, from x 2.16 to 92.83 um. Because every memory pin is on one long edge,
the memories stand in six lane columns of three, table 1 to the south and table 3 to the north, at y = 15.12, 49.68
and 84.24 um, 34.56 um (16 steps of 2.16 um) apart. The stack is centred in the core height on the 2.16 um step, which
puts the lowest memory 48 rows above the core edge and its M4 pins on M4 tracks. The columns are paired so that lanes
0 and 1, 2 and 3, and 4 and 5 face a shared 12 um channel that holds the two lanes' ``rep_bank`` logic and their hold
buffers. Lanes 0, 2 and 4 are mirrored (``MY``) so that their pins face east, and lanes 1, 3 and 5 are unmirrored.
Every memory has a halo of 1.08 um that is kept free of cells. The positions below are those of the r16 floorplan.

=============  ================  ======================================================
x (um)         object            contents
=============  ================  ======================================================
2.16-10.52     lane 0 column     ``MY``, its west halo in the die margin
10.52-22.57    channel           ``rep_bank`` of lanes 0 and 1
22.57-30.93    lane 1 column     ``R0``
30.93-33.10    keep-out          halos on the backs of lanes 1 and 2
33.10-41.46    lane 2 column     ``MY``
41.46-53.51    channel           ``rep_bank`` of lanes 2 and 3
53.51-61.87    lane 3 column     ``R0``
61.87-64.04    keep-out          halos on the backs of lanes 3 and 4
64.04-72.40    lane 4 column     ``MY``
72.40-84.46    channel           ``rep_bank`` of lanes 4 and 5
84.46-92.82    lane 5 column     ``R0``, its east halo to 93.90
=============  ================  ======================================================

A strip of 16.1 um above the memories holds ``rep_index`` and the decode registers, and read addresses run down the
channels from it. A strip of 13.0 um below the memories holds the write stage registers, and the write buses run up
the channels from it. East of the memory block, ``rep_alias`` and ``rep_window`` are placed below their north pins,
``rep_refcnt`` between them and its east pins, ``rep_train`` in the south-east next to the commit pins, and
``rep_validate`` along the south edge next to its pins. ``rep_config`` sits next to the decode registers. The reserved
M7 tracks are covered by a route blockage from the floorplan on.

Pins
~~~~

The port widths of *REP interface* give 1,718 signal pins. North and south pins are on M5 and east and west pins on
M4, both with a track pitch of 0.048 um. A pin is placed on a track with at least one free track on either side, and
each group is spread evenly over its range. The ranges are fractions of the die width or parts of the core height, so
that they follow the outline.

=====  ===================================================  =====  ===========================================
edge   groups                                               pins   range
=====  ===================================================  =====  ===========================================
north  ``dec_*``                                            168    5% to 49.5% of the die width
north  ``clk``, ``rst_n``                                   2      49.7% to 50.3% of the die width
north  ``ren_*``, ``ali_*``                                 283    50.5% to 75% of the die width
south  ``val_*``, ``flush_*``                               584    50% to 97.5% of the die width
east   ``cm_dec_*``, ``cm_free_*``, ``fl_*``                216    upper third of the core height
east   ``cm_valid`` to ``cm_meta`` (training)               430    lower two thirds of the core height
west   ``scan_clk``, ``test_mode``, ``scan_en``, chains     19     above the memory stack
       8 to 15
west   chains 0 to 7                                        16     below the memory stack
=====  ===================================================  =====  ===========================================

The east edge carries the most pins. Its 646 pins need 0.204 um each over the 131.76 um core height, and they are
placed at four or five M4 tracks (0.192 or 0.240 um). The south edge is the densest per micron, with 584 pins in
102.5 um (0.176 um on average, three M5 tracks at the least). The north edge needs 0.477 um on average. The
``val_result`` and ``val_alias`` bits of a port are interleaved so that each compare bit is local to its two pins. The
west pins sit beside the two strips, because the memory columns occupy the rest of the west side. The placed
positions are listed in *REP integration*, section Ports by edge.

Power grid
----------

======  ====================================================================================================
layer   use
======  ====================================================================================================
M1, M2  rails on every cell row
M5      vertical straps over the full core height. Over logic and channels, VDD and VSS pairs of 0.504 um at a
        4.32 um pair pitch, centred between the memory halos and the core edge. Over each memory column, three
        pairs of 0.888 um at a 2.784 um pair pitch, which pass over the three stacked memories and through the
        strips above and below them and cross the memories' M4 supply stripes.
M6      horizontal straps of 0.032 um, VDD and VSS pairs at a 1.28 um pair pitch
M5, M6  a ring of each net in the die margin, 0.504 um on M5 and 0.288 um on M6, under the ends of the M7 straps,
        which every M5 strap reaches
M7      vertical straps of 0.032 um, VDD on the tracks n = 34 + 12 k and VSS on n = 40 + 12 k (k = 0 to 275),
        276 of each. Every strap runs the full die height, and its two ends are the block's only VDD and VSS
        pins.
======  ====================================================================================================

M7 track n lies at x = 0.016 + 0.064 n um, and tracks with n divisible by 3 are reserved. A block shape must stay 0.048
um (half the 0.032 um wire plus the 0.032 um spacing) from the centre of a reserved track, which leaves a band of 0.096
um between two reserved tracks. The only width in the kit's M7 width table that fits it is the minimum, 0.032 um. Of the
3,375 M7 tracks over the die, 1,125 are reserved and 552 carry straps (16.4%, r16). The M6 straps and rings block 232 of
2,127 tracks (10.9%, r16), counting the wide-metal spacing next to the rings. Both layers stay under the 20% limit. M5
has no track limit. Its straps block 61% of its track length over the memory columns, 50% in the strips above and below
them, and 27 to 31% over logic.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of 0.7 V, 21 mV on each rail, from the M7 pins to the cells. The loads are the specified 1.5 mW for
each memory (27 mW, 38.6 mA) and about 32 mW of logic at the default activity. The memories put most of this into the
west 93 um, so the drop is judged by region.

The kit's technology LEF carries no resistance values, so sheet resistances come from the kit's layer RC table. A
minimum-width M7 strap has 12.5 ohm/um. Fed from both ends, M7 alone would drop about 81 mV over the memory region
(I H / 8 G with 47.6 mA, 131.8 um and 9.7 S um), so the current must run in M5 over the full height and leave M7
where it enters. This is why the memory columns' M5 runs unbroken past the stacked memories and through the strips,
and why the rings under the pin ends join every M5 strap to the M7 ends. A first grid whose memory M5 ended at each
memory's edge dropped 41.5 mV (5.9%) in the memory region (r08).

The placement estimate (``make ir``, ``flow/ir_estimate.tcl``) runs OpenROAD's static analysis at the typical corner
with each memory charged 1.5 mW and default activity, fed only at the M7 pins. Sign-off measures the drop again on the
routed design at the workload's power. Both rest on the specified memory power and are estimates.

==============================================  ==============  ==============  ======
region                                          VDD             VSS             run
==============================================  ==============  ==============  ======
memory block, placement estimate                15.6 mV, 2.23%  16.2 mV, 2.31%  r08
logic, placement estimate                       11.6 mV, 1.66%  11.3 mV, 1.61%  r08
whole block, sign-off, 55.3 mW                  15.0 mV, 2.14%  16.0 mV, 2.29%  r16
==============================================  ==============  ==============  ======

In r16 both worst points lie in lane channels of the memory block, at x 73.8, y 83.4 um for VDD and x 52.1,
y 78.3 um for VSS.

The kit's memory Liberty is a placeholder for power. It charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, which
is 4.6 mW for an ungated memory at 850 MHz, and 129 uW of leakage, on top of the specified 1.5 mW. The flow and
sign-off therefore read a copy made at build time with the internal power and leakage removed, so that each memory
counts exactly the specified 1.5 mW.

Clock tree
----------

One tree is built from ``rep_clkmux``. The ``clk`` pin is at the middle of the north edge. The sinks are about 8,400
flip-flops behind about 106 clock gates and about 130 ungated flip-flops. The tree builder gives every gated net a tree
of its own, but it balances those trees against one another only coarsely, and on this design their registers arrived
326 ps apart (r06). The flow therefore balances the trees itself after the builder has run (see the run records). Every
register belongs to a group, the registers behind one clock gate or those on one branch that leaves the root without a
gate, and every memory clock gate forms a group of its own, judged at its memory's clock pin. A chain of buffers ahead
of each group's gate or branch brings its mean arrival at the slow corner to within half a buffer delay of the latest
group. The memory clock gates stay on the root and are moved beside their memory's clock pin, so the memories are
clocked within about 16 ps of the registers' mean arrival (r16, -16.4 to +9.6 ps at SS). The stage budgets above allowed
one gate delay of memory clock lateness, which the memory input paths no longer get and the read path no longer loses.

Clock nets are routed on M3 to M7, so that their vertical runs have the same three layers as a signal's.

The ungated branch serves about 130 registers scattered over the core, so some of its leaf nets are long. Before
global routing, the registers of such a net that lie more than 10 um from its driver are gathered into clusters,
each with a buffer of its own among its registers.

Port registers are held within 59 ps of the mean clock arrival at every corner. The limit is the larger of 5% of the
period (58.8 ps) and 30 ps. Clock slew at the registers is at most 60 ps at TT.

Seven-layer set-up
------------------

The product has no M8 or M9, so signals and the power grid share M1 to M7. A script derives the set-up from the
installed kit at build time and writes it to ``build/``:

* the technology LEF without the layers M8, M9, V7 and V8 and without every via and via rule that uses them
* the routing layer lists, with signal routing on M2 to M7
* the layer RC settings for M1 to M7 and V1 to V6
* the GDS layer map without those four layers.

Nothing else is changed, so the kit's DRC and LVS decks apply unchanged. No shape may be placed on M8, M9, V7 or V8,
or on a reserved M7 track.

Window depth
------------

``WIN_DEPTH`` sets the depth of the producer window in ``rep_window`` and of the hash window in ``rep_train``. Values
from 32 to 96 are accepted. The 7-bit distance field and the window offset hold up to 127, more than 96 plus the five
lanes ahead. An entry was estimated at about 300 cells, among them 36 flip-flops (valid bit and 8-bit register in the
producer window, valid bit, 16-bit hash and 10-bit sequence number in the hash window).

The depth was planned at 64 and set by the first synthesis to the accepted value whose cell count comes nearest
50,000. The synthesized counts, including the 18 memories, were:

==================================  ==========  ===========  ===========  ==========
synthesis                           WIN_DEPTH   cells        flip-flops   run
==================================  ==========  ===========  ===========  ==========
delay mapping with ABC buffering    64          112,361      9,270        r01
standard ABC script                 64          83,916       9,270        r01
standard ABC script                 32          68,286       8,314        r03
standard ABC script, RTL freeze     32          68,446       8,369        r08, r16
==================================  ==========  ===========  ===========  ==========

The two windows cost about 490 cells an entry, so even the least depth stays above 50,000, and the depth is 32. The
testbench runs at 32 and 96 cover the two ends. The outline is fixed at RTL freeze from the synthesized area at this
depth (see `Outline`_).

Decisions recorded in the interface
-----------------------------------

The interface settles a few points differently from the first architecture estimates, for the reasons below.

* The prediction record is 28 bits. The tag-hit vector first planned was left out, because training reads none of it.
  Allocation needs only the provider and the useful bits.
* Sequence numbers are 10 bits. Aliased destinations hold no register, so up to 768 of them (three kept aliases on
  each of 256 registers) can be in flight beside the unaliased ones, and 8-bit numbers would wrap within that range and
  leave squashed entries valid after a recovery.
* A decode lane can be marked ``dec_lane_noalias``. An instruction that failed validation is refetched with the same PC,
  history and lane, and its table entry is unchanged until it commits, so without the mark it would be aliased and
  flushed again on every refetch. The marked lane is still looked up, so its commit trains the entry.
* ``ren_recover_seq`` is the number after the last surviving destination. When the squash discards only groups that
  have not been shown, or none, the discarded range is empty or holds only numbers not yet shown.
* No counter of dropped training records is kept, because no port could read it. The configuration registers are
  write-only.
* The table index contains no lane. The tables are banked by lane, so the lane selects the bank, and the tag includes
  the destination register, which tells apart instructions that share a group PC.
* The queue drains a second record in a cycle only when it is for another lane, because each lane's memories take one
  write a cycle.
