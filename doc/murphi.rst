Murphi models of ordering and the bank pipeline
===============================================

Small Murphi models check the parts of the design where requests meet on
one address. ``model/murphi/ordering.m`` holds the tile sequencer's command
ordering as messages between the sequencer, the two copy engines, the L2 and
the blend port. ``model/murphi/bank.m`` holds one slice bank cycle by cycle,
with the blend read pipeline, the blend write queue, a copy access and the
grant. ``model/murphi/signature.m`` belongs to the final drop and holds the
store engine's tile signature skip with its three rules. All three are
checked with Rumur. Each model is at the smallest size at which requests
collide, and each check that the design needs is shown to be needed by a
variant that turns it off and gets a counterexample. The base's two models
are not changed by the drop.

Running the models
------------------

``make model`` runs ``scripts/run_models.sh``, which needs the ``rumur``
package and gcc and installs nothing. For each model it generates the
checker, compiles it with ``gcc -O2 -mcx16``, runs it on four threads with a
five-minute limit, and prints the state count. It then builds each variant
from a copy of the model with one constant changed and requires a
counterexample from it. Any error in a model, a variant without a
counterexample, or a missing tool fails the script. It runs outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Rules fired
     - Time, 4 threads
   * - ordering
     - as written, 72 start states
     - 133,416
     - 667,692
     - under 1 s
   * - bank
     - queue depth 2
     - 120,072
     - 1,134,600
     - 2 s
   * - bank
     - queue depth 4 (``BLEND_QUEUE_DEPTH``)
     - 1,431,000
     - 18,489,624
     - 29 s
   * - signature
     - as written, 48 start states
     - 8,319,134
     - 27,247,526
     - 42 s
   * - signature
     - ``HIT_FORCES_MISMATCH`` false
     - 7,268,226
     - 23,933,255
     - 36 s

The whole script, variants included, takes about four minutes, most of it
in compiling the 23 checkers and in the three largest runs. Every signature
variant finds its counterexample within 15 s. No model was cut down to meet
the five-minute limit.

Command ordering model
----------------------

What the model holds:

* Two commands in command order. Each is a load or a store with a plane
  set in one slot (``{0}``, ``{1}`` or the RGBA16F pair ``{0, 1}``) and a
  memory tile. The first command uses tile 0 and the second tile 0 (shared)
  or tile 1, which gives every collision of two commands.
* The sequencer, which dispatches in order and holds the head while one of
  the four rules holds it. Each rule is switched by a constant
  (``LOAD_WAITS_FOR_STORE_READ``, ``STORE_WAITS_FOR_LOAD_DONE``,
  ``LOAD_WAITS_FOR_STORE_RESP``, ``STORE_WAITS_FOR_LOAD_READ``).
* The load engine, which takes R beats (a first and a last), writes the
  first and the last buffer word of each plane in its set in that order,
  reports the last read beat and then its completion to the sequencer.
* The store engine, which reads the first and last buffer word of each
  plane, sends the first and last W beat, takes the write response, reports
  the last word read and then its completion.
* The L2, which reads memory when it returns an R beat and writes memory
  when it takes a W beat, in command order within each direction and in any
  order between directions, and returns B after a store's last beat.
* One blend write and one blend read of any word of the slot, at any time.

What it checks:

* Messages. Every message is checked against the state of its receiver. An
  R beat, W beat, write response or engine note that the receiver does not
  expect is an error.
* Ownership. A load never writes a buffer word that an earlier store of that
  plane has not read yet, and a store never writes a memory word that an
  earlier load of that tile has not read yet.
* Data. Data are modelled as the identity of the last writer of each word
  (reset contents, blend, first or second command). A store must read, for
  each plane, the word of the latest earlier load of that plane, or a blend
  write made after it. A load must read, from memory, the word of the latest
  earlier store to that tile. At the end the buffer and memory must hold the
  data of the latest load and store of each word.
* Order. Completions of one direction return in command order.
* Deadlock. Every run must reach the state in which both commands have
  completed. The checker runs with deadlock detection in stuck mode, and one
  rule, enabled only when both commands have completed and no message is in
  flight, keeps a finished run from counting as stuck. Blend traffic is
  limited to one write and one read, so every run ends.

What it leaves out:

* More than two commands, so neither the four-entry queue nor the limit of
  two tiles per engine is ever reached.
* The second slot, which is equivalent to a disjoint plane set.
* Illegal commands, the compressed header prefetch on ID 1, bus errors and
  core reset.
* The real beat and word counts, staging credits and the beat-to-slice
  mapping. A tile has a first and a last beat and word.
* What a blend read returns. A blend access of a word under copy may see
  old or new data, so only its acceptance is modelled.

Bank model
----------

What the model holds, per cycle:

* The blend read pipeline: the top input register, the slice input
  register, whose cycle is the SRAM address cycle with the grant, and the
  output register, loaded in the next cycle with the SRAM data or a queued
  write. The top gather and output registers only delay the result and are
  left out.
* The blend write path: the top input register, the slice input register,
  and a queue of ``DEPTH`` entries (2 as written, 4 in the second run),
  which takes the write at the end of its cycle in the slice input register
  and drains its oldest entry in order.
* The queue match in the address cycle, youngest matching entry first, with
  the hit and the entry index registered beside the SRAM access.
* One copy access, a load write or a store read, which waits for a cycle
  with no blend read and an empty queue.
* The grant: blend read, else the oldest queued write, else the copy.
* The top's credit counter, which starts at ``DEPTH``, is decremented when a
  write is accepted, and is incremented in the cycle after the slice's
  ``bl_wr_free`` register pulses. A write is accepted only with a credit.
* Two words of one bit, and one single-port SRAM.

What it checks:

* A read presented in a later cycle than an accepted write returns the data
  of the latest such write, unless a copy write to the word landed while the
  read was in flight.
* A read and a write of one word in the same cycle return the old data.
* Writes to one word take effect in order: whenever no write is in flight
  or queued, the SRAM holds the data that the pins imply.
* The queue never overflows, and every credit is held by exactly one of the
  top counter, a write in flight, a queue entry or a ``bl_wr_free`` pulse.
* A queued write drains in every cycle once no blend read has been presented
  for two cycles.
* A waiting copy is granted at the latest ``DEPTH + 3`` cycles after the last
  blend request at the pins (``QUIET_CYCLES`` is ``DEPTH + 2``). The bound
  holds at depths 2, 3 and 4 and fails at one cycle less.

What it leaves out:

* The alternation between a waiting load write and a waiting store read.
  Only one copy access waits at a time.
* The data a store read returns. It reads the SRAM with the queue empty, and
  the plan allows old or new data against blend traffic.
* The registered ``blend_wr_ready`` and its threshold, the other 15 banks,
  the routing of requests to slices, and the two macros of a bank.

Decisions
---------

The plan did not fix the following, and the models depend on them.

* The sequencer learns four events per command, and only these gate
  dispatch: a load's last R beat taken (rule 4) and its completion (rule 2),
  a store's last buffer word read (rule 1) and its completion after all
  write responses (rule 3). Each engine reports its two events in that
  order.
* A load completes when its last word is in the buffer, which comes after
  its last read beat. A store's last word read comes before its write
  response.
* Loads write the buffer in command order, and stores read it in command
  order. Read beats, write beats and write responses of one direction are
  in command order, because each direction uses one AXI ID.
* The L2 may serve a read at any time after its AR, and apply a write at any
  time between the W beat and its response. AR leaves at dispatch.
* Commands on different slots are treated as commands with disjoint plane
  sets. A single-plane command uses the first 32-bit half of a memory word
  and an RGBA16F command both halves, so formats may be mixed on one tile.
* A blend write and a blend read take the same number of registers from the
  pins to the slice input registers, so the same cycle at the pins is the
  same cycle at the bank.
* A blend write enters the queue at the end of its cycle in the slice input
  register and cannot drain in that cycle. The plan states no bypass from
  the input register to the SRAM.
* The queue match compares the read with the entries held at the start of
  the address cycle, not with the write in the slice input register. The
  hit and the entry index are registered, and the entry is read in the next
  cycle. This is safe because no entry drains in a read's address cycle and
  a push only fills a free entry.
* A copy is granted when no read is in its address cycle and the queue is
  empty, even while a blend write to the same word is still in the input
  registers. That write lands after the copy write and stays.
* The top increments its credit counter in the cycle after ``bl_wr_free``
  pulses, and the model's top accepts a write whenever it holds a credit.

Counterexamples
---------------

Each variant below changes one constant, and the checker then finds the
error shown. The traces are the shortest that a single-thread run gives.
The directed case under each is the form in which the top-level testbench
reproduces it. Memory tiles ``A`` and ``B`` do not overlap, patterns ``P``
and ``Q`` differ in every word, and RGBA8 row-linear tiles are used unless
stated. With all constants as written, no error is found.

Rule 1 off: load overwrites a word that an earlier store has not read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a store of slot plane 0 to tile 0 and a load of slot plane 0 from
tile 1 are both dispatched. The L2 returns the load's first beat and the
load engine writes its first word before the store engine has read it.

Directed case: slot 0 plane 0 holds ``P`` and ``B`` holds ``Q``. Issue a
store of slot 0 plane 0 to ``A``, then a load of slot 0 plane 0 from ``B``.
Hold ``m_axi_awready`` and ``m_axi_wready`` low for the first 300 cycles.
Expect ``A`` to end with ``P`` and the plane with ``Q``, and no
``m_axi_arvalid`` of the load while the write channel is held. Repeat with
the store as RGBA16F from slot 0 plane 0 and the load into slot 0 plane 1,
which the model also fails without the rule.

Rule 2 off: store reads a word before an earlier load wrote it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a load of slot plane 0 from tile 0 and a store of slot plane 0 to
tile 1 are both dispatched, and the store engine reads its first word while
it still holds the reset contents.

Directed case: slot 0 plane 0 holds ``P`` and ``A`` holds ``Q``. Issue a
load of slot 0 plane 0 from ``A`` with reads answered after 64 cycles, and
right behind it a store of slot 0 plane 0 to ``B``. Expect ``B`` to end with
``Q``, and no ``m_axi_awvalid`` of the store before the load's last R beat.

Rule 3 off: load reads memory before an earlier store to its tile wrote it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a store of slot plane 0 to tile 0 and a load of slot plane 1 from
tile 0 are both dispatched, and the L2 returns the load's first beat before
it has taken the store's first W beat.

Directed case: slot 0 plane 0 holds ``P`` and ``A`` holds ``Q``. Issue a
store of slot 0 plane 0 to ``A``, then a load of slot 0 plane 1 from ``A``.
Delay every write response by 100 cycles and answer reads after one cycle.
Expect plane 1 to end with ``P``, and no ``m_axi_arvalid`` of the load before
the store's last write response.

Rule 4 off: store overwrites memory that an earlier load has not read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a load of slot plane 0 from tile 0 and a store of slot plane 1 to
tile 0 are both dispatched. The store engine reads its first word and sends
its first W beat, and the L2 applies it before it returns the load's first
beat.

Directed case: ``A`` holds ``Q`` and slot 0 plane 1 holds ``P``. Issue a load
of slot 0 plane 0 from ``A`` with reads answered after 200 cycles, and right
behind it a store of slot 0 plane 1 to ``A`` with writes taken at once.
Expect plane 0 to end with ``Q`` and ``A`` with ``P``, and no
``m_axi_awvalid`` of the store before the load's last R beat.

Queue forwarding off: read did not return the data of the latest accepted write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``FORWARD_FROM_QUEUE`` false. Trace: in cycle 0 a blend write of word
0 with 0 is accepted and a load write of word 0 with 1 starts to wait. The
load write is granted in cycle 1, while the blend write is still in the
input registers. A blend read of word 0 is presented in cycle 1. The blend
write enters the queue at the end of cycle 2, the read holds the SRAM in
cycle 3, so the write cannot drain, and the read returns the SRAM's 1.

Directed case: word ``W`` (one slot, plane and quad) holds ``D0``. Present a
blend write of ``W`` with ``D1`` in cycle ``t`` and blend reads of ``W`` in
cycles ``t+1``, ``t+2`` and ``t+3``. Expect ``D1`` from every read, in
cycles ``t+7``, ``t+8`` and ``t+9``.

Oldest match instead of youngest: read did not return the data of the latest accepted write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``FORWARD_YOUNGEST`` false. Trace: a blend write of word 0 with 0 in
cycle 0, a blend write of word 0 with 1 and a blend read of word 0 in cycle
1, and a blend read of word 0 in cycle 2. The first read holds the SRAM in
cycle 3, so both writes are queued when the second read looks in cycle 4,
and it returns 0.

Directed case: word ``W`` holds ``D0``. Present a blend write of ``W`` with
``D1`` in cycle ``t``, a blend write of ``W`` with ``D2`` and a blend read of
``W`` in cycle ``t+1``, and a blend read of ``W`` in cycle ``t+2``. Expect
``D1`` in cycle ``t+7`` and ``D2`` in cycle ``t+8``.

Match with the input register: read and write of one word in the same cycle did not return the old data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``MATCH_INPUT_REGISTER`` true, the read also compares with the write in
the slice input register. Trace: a blend read of word 0 and a blend write
of word 0 with 1 in cycle 0. The read returns 1, not the old 0.

Directed case: word ``W`` holds ``D0``. Present a blend read of ``W`` and a
blend write of ``W`` with ``D1`` in cycle ``t``, and a blend read of ``W`` in
cycle ``t+1``. Expect ``D0`` in cycle ``t+6`` and ``D1`` in cycle ``t+7``.

Copy bound one cycle short: waiting copy is not granted after blend traffic stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``QUIET_CYCLES`` at ``DEPTH + 1``. Trace: a blend write of word 0 in
cycle 0, a blend read and a blend write of word 0 in cycle 1, and a copy
waiting from cycle 5. The read holds the SRAM in cycle 3, the two writes
drain in cycles 4 and 5, and the copy is granted in cycle 6, which is
``DEPTH + 3`` cycles after the last blend request.

Directed case: run a load into one slot plane while the blend agent sends a
read and a write to the same bank in every cycle, so the load's bank writes
wait. Stop the blend traffic and expect the load to complete. A slice-level
assertion can hold a waiting copy to the bound of ``BLEND_QUEUE_DEPTH + 3``
cycles after the last blend request at the top's blend pins.

Signature skip model
--------------------

``model/murphi/signature.m`` is derived from the command ordering model and
follows the store sequence of the specification, section Late drop: tile
signature skip. It checks that a tile is skipped only when memory already
holds the data that its CRC pass read, whatever resets, bus errors and blend
writes occur.

What the model holds:

* Two stores to one memory tile under one signature entry. The first reads
  buffer place 0 and the second place 0 or 1, where a place stands for a
  slot and plane set. The tile has two data bursts of one word each.
* Data as versions. Memory and the entry start with the previous frame's
  tile (``OLD`` in both words, entry valid). Each place starts with ``OLD``
  or ``NEW`` in both words, and a blend write or a load leaves ``BLEND`` or
  ``LOADED`` in a word. A signature is the pair of versions that the CRC
  pass read, so two signatures are equal exactly when the data are.
* The store engine with one CRC pass per store, the signature read on ID 2,
  the compare, the invalid entry on ID 1, the write pass that reads the
  buffer again, the data bursts on ID 0 and the final entry on ID 1. CRC
  passes, write passes and data bursts go in command order, and the
  signature read overlaps the CRC pass.
* Rules a, b and c, each switched by a constant (``RULE_A``, ``RULE_B``,
  ``RULE_C``), with the two parts of rule b that concern the bus order
  (``INVALID_WAITS_FOR_RESPONSE``, ``FINAL_WAITS_FOR_DATA``).
* The L2, which serves the signature read at any time and keeps a queue of
  writes for each ID. Writes of one ID take effect and respond in order, and
  writes of the two IDs in any order. A response is OKAY, or an error for a
  write that took effect or one that did not.
* One blend write to any word of either place, transferred at the blend
  router and landing in the bank in a later step.
* An optional load into place 0 or 1 after both stores, held by ordering
  rule 1.
* An optional core reset at any time, which abandons every command in the
  queue and the engines and drops a blend write still in flight. Commands
  not yet sent follow the reset. Writes that the L2 has taken stay with it,
  and their responses reach no one.

What it checks:

* Signature. In every state where no store is between its first write and
  its completion, every valid entry holds the versions that memory holds.
* Skip. A store is skipped only while memory holds what its CRC pass read.
* Data. When the later store completes with status 0 or 3, memory ends
  with the data that its write pass read, or that its CRC pass read if it
  was skipped.
* Ownership. A load never writes a buffer word that an earlier store will
  still read.
* Messages. A write response that its store does not expect is an error.
* Order and deadlock, as in the command ordering model. Stores complete in
  command order, skipped ones included. The reset is allowed only in half
  of the start states, so that it cannot hide a deadlock.

What it leaves out:

* More than two stores, and distinct memory tiles. The two clauses of
  rule a (same memory tile, same entry) are therefore not told apart, and
  the descriptor part of the signature is not exercised.
* CRC collisions, the eight slice CRCs and the combine. A signature is
  exact.
* Loads from memory and ordering rules 2 to 4, which the command ordering
  model checks. The load here only writes the buffer.
* Stores with skip disabled, SIG_BASE changes and the register-domain reset,
  except in the variant ``SKIP_STAYS_ENABLED``.
* Real beat counts, staging and timing. The bank cycle in which a CRC read
  or a blend write takes place is in the bank model's domain, and here it
  is only an order of steps.
* More than one blend write, reset or error response in a run.

Signature decisions
~~~~~~~~~~~~~~~~~~~

The specification must state each of the following, and the model depends
on it.

* The rule c window opens when the top issues the CRC pass and closes after
  the last buffer read of the write pass, at the compare on a match, or at
  an error response to the invalid entry. Closing at the pull of the last
  share, as the specification says, is later than the last read and so
  safe.
* A blend write transferred before the window opens must reach its bank
  before the CRC pass reads the word (``CRC_AFTER_EARLIER_BLEND``). The
  specification gets this from a first pass read at least two cycles after
  ``crc_valid``. By the bank model's pipeline that bound has no cycle to
  spare, so it needs an assertion in the slice.
* For ordering rule 1, a store with skip enabled has read its last word
  after the last read of its write pass, at a match, or when an error
  response to its invalid entry ends it. The end of the CRC pass is not
  enough (``LAST_READ_AFTER_WRITE_PASS``).
* A write that gets an error response has taken effect in full or not at
  all. An entry is never left valid with a signature that no store wrote.
* Writes that the L2 took before a core reset may take effect after it, but
  only in ID order with the writes issued after it, or they are dropped
  (``STALE_WRITES_KEEP_ORDER``). This is a property of the L2 and its relay,
  which the interface document must state. Rule a cannot cover it, because
  the unit forgets the abandoned store.
* A memory tile is stored under one tile ID, and skip stays enabled for
  every store of a tile while its entry is valid (``ONE_ENTRY_PER_TILE``,
  ``SKIP_STAYS_ENABLED``). These are the software rules of the interface
  document, section Signature skip.
* A skipped store's completion waits for the completions of earlier
  stores.
* The write pass may start reading the buffer before the invalid entry's
  response, but its data bursts may not. The specification starts the pass
  after the response, which the model also covers.

A rule c hit before the compare forces the write path. The model finds no
error without it (``HIT_FORCES_MISMATCH`` false), because a skipped tile
leaves memory with the data its CRC pass read, which is one of the outcomes
that the interface document allows. The forced mismatch is therefore a
choice and not needed for correctness.

Signature counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~

Each variant changes one constant, and the checker then finds the error
shown. The traces are the shortest that a single-thread run gives. In the
directed cases, memory tile ``A`` and its entry under one tile ID start with
pattern ``P`` and the valid signature of ``P``, which a first store of ``P``
with skip enabled gives. ``Q`` and ``R`` differ from ``P`` in every word.
Every case also checks, after each completion and each reset, that a valid
entry of ``A`` equals the signature that the reference model computes from
the content of ``A``.

Rule a off: tile skipped while memory differs from the buffer at its CRC
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Trace: store 0 reads a place holding ``NEW`` and store 1 a place holding
``OLD``. Both signature reads return the old valid entry before store 0
writes its invalid entry. Store 0 mismatches and its first data burst takes
effect. Store 1 then matches and is skipped, although memory holds part of
store 0's data.

Directed case: slot 0 plane 0 holds ``Q`` and slot 1 plane 0 holds ``P``.
Issue a store of slot 0 plane 0 to ``A`` and right behind it a store of
slot 1 plane 0 to ``A`` with the same tile ID. Answer reads after one cycle
and delay every write response by 100 cycles. Expect the second store's
signature read only after the first store's last B, the second store to
complete with status 0, and ``A`` to end with ``P`` under a valid entry.

Rule b off: valid signature entry describes the memory tile
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Trace: a store of ``NEW`` mismatches, and its first data burst takes
effect. A core reset follows, and the old valid entry remains over a tile
that now holds ``NEW`` in one word.

Directed case: store ``Q`` from slot 0 plane 0 to ``A`` and hold ``rst_n``
low for 8 cycles from the cycle after the B of the first data burst. Then
store ``P`` to ``A``. Expect the second store to complete with status 0,
not 3, and ``A`` to end with ``P``. Repeat with SLVERR on the first data
burst in place of the reset, and expect status 2 with the entry invalid.

Rule c off: valid signature entry describes the memory tile
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Trace: a store of ``NEW`` finishes its CRC pass and mismatches. After its
first data burst, a blend write to the second word of its place lands, and
the write pass reads it. The final entry then saves the signature of
``NEW`` over a tile holding ``BLEND`` in one word. The trace ends with a
core reset one step before the completion, which would leave the same
state.

Directed case: ``A`` holds ``P`` and slot 0 plane 0 holds ``Q``. Store slot
0 plane 0 to ``A`` and, in the cycle after the invalid entry's W beat,
transfer one blend write to quad row 15 of slot 0 plane 0. Expect status 0,
no final entry write, and the entry of ``A`` invalid.

Invalid entry not awaited: valid signature entry describes the memory tile
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``INVALID_WAITS_FOR_RESPONSE`` false. Trace: a store of ``NEW`` sends
its invalid entry on ID 1 and its first data burst on ID 0 right after. The
L2 applies the data burst first, and a core reset then abandons the store
while the invalid entry has not taken effect. The old valid entry stands
over new data until the L2 applies or drops that write, and a signature read
after the reset can be served in that time.

Directed case: the L2 model delays the effect and the response of ID 1
writes by 200 cycles and serves ID 0 at once. Store ``Q`` to ``A``. Expect
no ``m_axi_awvalid`` with ``m_axi_awid`` 0 for the store before the B of
its invalid entry. Repeat with a core reset in the cycle before that B.

Final entry before the data responses: valid signature entry describes the memory tile
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``FINAL_WAITS_FOR_DATA`` false. Trace: a store of ``NEW`` sends both
data bursts and then its final entry. The L2 applies the final entry on
ID 1 before either data burst on ID 0, and a core reset follows. The
entry is valid for ``NEW`` over a tile of ``OLD``, and stays so if the L2
drops the bursts.

Directed case: the L2 model delays the effect and the response of ID 0
writes by 200 cycles and serves ID 1 at once. Store ``Q`` to ``A``. Expect
the final entry's ``m_axi_awvalid`` only after the last data B. Repeat with
a core reset 100 cycles after the last data W beat, and expect the entry
invalid.

Blend write before the window lands late: valid signature entry describes the memory tile
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``CRC_AFTER_EARLIER_BLEND`` false. Trace: a blend write to the first
word of the store's place is transferred before the CRC pass starts, so it
is no hit, and it lands after the pass has read the word. The write pass
reads ``BLEND`` and the final entry saves the signature of the older data.

Directed case: slot 0 plane 0 holds ``Q``. Store it to ``A`` and transfer
one blend write to quad 0 of slot 0 plane 0 in one cycle of the 16 cycles
that follow the command transfer, one run for each cycle. Expect after each
run a valid entry only where it equals the signature of ``A``. A slice
assertion holds the first CRC read of a bank to at least two cycles after
``crc_valid`` at the top.

Rule 1 counted at the CRC pass: load overwrites a word that an earlier store will still read
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``LAST_READ_AFTER_WRITE_PASS`` false. Trace: a store's CRC pass reads
both words, and a load into the same place passes rule 1 and writes the
first word before the store has compared.

Directed case: slot 0 plane 0 holds ``Q`` and tile ``B`` holds ``R``. Store
slot 0 plane 0 to ``A`` with the signature read answered after 200 cycles,
and right behind it load slot 0 plane 0 from ``B``. Expect ``A`` to end with
``Q`` under a valid entry and no ``m_axi_arvalid`` of the load before the B
of the store's invalid entry, since the write pass starts after it. Repeat with SLVERR on the invalid
entry, and expect the load to proceed after the store's completion.

Writes from before a reset applied late: memory does not end with the data of the latest store
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``STALE_WRITES_KEEP_ORDER`` false. Trace: store 0 takes the write path
(its signature read gets an error), its invalid entry takes effect and its
first data burst is taken by the L2 when a core reset comes. Store 1 follows
the reset and writes the invalid entry, both bursts and its final entry. The
L2 applies store 0's burst after store 1's burst to the same word, and the
tile ends with old data under store 1's valid entry.

This is an assumption on the L2, not a mechanism of the unit, so the case
goes into the testbench's L2 model: it must keep writes taken before a
reset in ID order with later ones, and it flags a run in which it does not.
The directed case is a store of ``Q`` to ``A`` with a core reset two cycles
after its first data W beat, then a store of ``P`` to ``A``, with the L2
model delaying the first write's effect by 100 cycles. Expect ``A`` to end
with ``P`` under a valid entry.

Tile under two IDs, and skip disabled in between: valid signature entry describes the memory tile
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``ONE_ENTRY_PER_TILE`` false, a second entry also describes the tile.
A store of ``NEW`` under the first entry writes the tile, and the second
entry is left valid for ``OLD``. With ``SKIP_STAYS_ENABLED`` false, the
first store runs with skip disabled, writes ``NEW`` and leaves the entry
valid for ``OLD``.

Both are software rules of the interface document, section Signature skip,
and no directed case can make the unit keep them. The testbench runs each
misuse once to confirm the documented outcome. Store ``P`` to ``A`` under
tile ID 5, then ``Q`` under tile ID 7 (or ``Q`` with skip disabled), then
``P`` under tile ID 5. Expect the third store to complete with status 3
while ``A`` holds ``Q``.
