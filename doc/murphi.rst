Murphi models of ordering and the bank pipeline
===============================================

Two small Murphi models check the parts of the design where requests meet on
one address. ``model/murphi/ordering.m`` holds the tile sequencer's command
ordering as messages between the sequencer, the two copy engines, the L2 and
the blend port. ``model/murphi/bank.m`` holds one slice bank cycle by cycle,
with the blend read pipeline, the blend write queue, a copy access and the
grant. Both are checked with Rumur. Each model is at the smallest size at
which requests collide, and each check that the design needs is shown to be
needed by a variant that turns it off and gets a counterexample.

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

The whole script, variants included, takes about one minute. No model was
cut down to meet the five-minute limit.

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
