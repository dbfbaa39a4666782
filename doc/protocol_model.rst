Protocol model of the binding table
===================================

The binding table is a two-way cuckoo table with two-slot buckets, a stash of
pending learns, a learner that writes learns, renewals, removes and cuckoo
kicks, an aging sweep and a six-cycle lookup pipeline. Lookups read the macros
and the stash in different cycles while maintenance changes both, so we check
the protocol in Murphi (rumur) before the RTL is finished. There are two
models:

- ``model/binding_messages.m`` has the operations as messages between the
  frame path, the learner, the aging sweep and the table.
- ``model/binding_pipeline.m`` has the lookup pipeline cycle by cycle with the
  macros, the stash and the pipeline registers.

``make -C model model`` generates, compiles and checks both, and fails on any
error, violated property or time-out (five minutes a run). ``make -C model
model-broken`` runs two deliberately broken variants, and ``make -C model
model-findings`` brings back each finding below. Both pass only when every
variant fails with its expected message.

Message model
-------------

The frame path sends learns and removes to the learner, one at a time, and
takes exactly one response (resolved or refused) for each. The learner, the
background insertion and the aging sweep share one maintenance slot. The
holder of the slot reads a bucket pair, gets the read data, then sends at most
one write and waits for its write-done. A message that the receiving state
does not expect is an error. Stash updates that need no table access (a learn
of a key held in the stash, the release of a retiring entry) happen between
these messages.

A lease running out is a step of its own that marks every copy of one key as
expired. Lookups are not messages. The lookup check is an invariant that is
evaluated in every state, so a lookup in the state just after a resolution is
covered.

We run it at two sizes. The three-key size has collisions, kicks, parking and
victims with two addresses. Refusal needs a parked entry and a new key whose
buckets are full at the same time, which takes a fourth key, so the four-key
size has a smaller stash and one address.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Parameter
     - Three keys
     - Four keys
   * - keys and buckets (way 0, way 1)
     - k0, k1: 0, 0; k2: 0, 1
     - k0, k1, k3: 0, 0; k2: 0, 1
   * - table
     - 2 buckets x 2 ways x 1 slot
     - 2 buckets x 2 ways x 1 slot
   * - stash entries
     - 3
     - 2
   * - kick limit
     - 1
     - 1
   * - addresses
     - 2
     - 1
   * - requests from the frame path
     - 4
     - 4

What it leaves out:

- Timing. Lookups are atomic, so the three-cycle release of retiring entries
  is only checked by the pipeline model.
- The second address of a remove.
- The order of the sweep. The sweep may check any stash entry and bucket
  address, and it only runs when something has expired, because a step that
  finds nothing changes nothing.
- A lease that runs out while the maintenance slot is held or while a request
  of that key is unresolved.
- Requests beyond four. F2 needs five and is found in seconds at that size,
  but the whole space at five requests does not finish in five minutes.

Pipeline model
--------------

One rule is one clock edge. In each cycle a lookup of any key (or none) may be
offered and the frame path may send a request. Every key hashes to bucket 0
in both ways, so the table is one cell per way. The stages are registered as
in the architecture:

.. list-table:: Lookup stages
   :header-rows: 1

   * - Cycle
     - Register loaded at the end of the cycle
   * - 0
     - key captured
   * - 1
     - key and bucket index beside the bank pair
   * - 2
     - macro address (the macro output holds the read data in cycle 3)
   * - 3
     - data registers beside the macros, loaded every cycle
   * - 4
     - hit vector of both ways and the stash, with the slot addresses and the
       stash address
   * - 5
     - selected address, driven on ``sg_rsp_*`` in cycle 6

Maintenance owns the macros at one clock edge in every four (eight in the
design). ``sg_req_ready`` is low in the cycle whose lookup would meet that
edge at its macro read. A maintenance operation takes two of these edges, one
for its read and one for its write, and decides in the cycle after the read.
A learn is resolved in the cycle of its write, or in the cycle after its read
when it takes a stash entry, or in the cycle it is taken when its key is
already in the stash.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Parameter
     - Value
   * - keys
     - 3, all in bucket 0 of both ways
   * - table
     - 1 bucket x 2 ways x 1 slot
   * - stash entries
     - 2
   * - kick limit
     - 1
   * - addresses
     - 2
   * - maintenance period
     - 4 cycles
   * - requests from the frame path
     - 2, from an empty table and from a full table with k1 pending

What it leaves out:

- Aging. The sweep's write and stash clear meet the pipeline like a remove's.
- Lease expiry and the two-slot buckets.
- Any choice of kick way. A learned entry always kicks from way 0.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
   * - at most one stash entry and one table copy per key
     - both
   * - a retiring entry has a table copy with its key and address, unless it
       has expired
     - messages
   * - a lookup returns the latest resolved binding (see below)
     - both
   * - a kick finds a free stash entry, or waits for a retiring one
     - messages
   * - a refusal only answers a learn of a key that is not in the stash
     - messages
   * - every request can still be resolved from every reachable state
     - both (rumur liveness)

A lookup of a key may return the latest resolved binding of that key, or a
miss if that binding has expired. While a learn or remove of the key is
unresolved, or when it is resolved in the cycle the lookup is accepted, the
lookup may also return the new value. Rumur's deadlock check is off, because
the request budget makes every run end in a quiet state. A request that can
never be resolved fails the liveness property instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (2 threads)
     - Result
   * - messages, three keys
     - 1,740,908
     - 46 s
     - pass
   * - messages, four keys
     - 1,927,448
     - 41 s
     - pass
   * - pipeline
     - 4,376,284
     - 104 s
     - pass
   * - messages without the victim reserve (broken)
     - stops at the error
     - 1 s
     - kick found no free stash entry for its victim
   * - pipeline with retiring entries released at their write (broken)
     - stops at the error
     - 2 s
     - response is the latest resolved binding

Every cover point of each size is reached, among them a kick, a parked
entry, a dropped victim, a renewal of a retiring entry, an update during a
write and an eviction from the stash. Refusal and a kick that waits for a
retiring entry are reached at the four-key size.

The broken victim reserve lets a new key take the last free entry. Two
learned keys then fill a two-entry stash, and the insertion of the first one
needs a kick with no entry for its victim and no retiring entry to wait for.
This is the deadlock of DR2. The broken release frees an entry in the cycle of
its table write. A lookup of that key that read the macro before the write
compares the stash after it and misses, which is why entries retire.

Findings
--------

Each finding was found with the rule as first written and is fixed in the
model by the rule change given. The flag named with the fix in the model's
``RULE CHOICES`` selects the first rule again, and ``make model-findings``
checks that it still fails:

.. list-table::
   :header-rows: 1

   * - Finding
     - Flag
     - Violated property
     - Time
   * - F1
     - ``SWEEP_CLEARS_COPY``
     - lookup returns the latest resolved binding
     - 0.4 s
   * - F2
     - ``CLEAR_WITH_WRITE``
     - lookup returns the latest resolved binding (five requests)
     - 7 s
   * - F3
     - ``RECHECK_STASH``
     - one stash entry per key
     - 2 s
   * - F4
     - ``UPDATE_WINS``
     - retiring entry matches its table copy
     - 1 s
   * - F5
     - ``TOMBSTONE``
     - response is the latest resolved binding
     - 42 s
   * - DR8
     - ``REGISTER_ADDRESSES``
     - response is the latest resolved binding
     - 1 s

The last row confirms DR8 in the pipeline model. When the address is selected
in cycle 5 from the data registers, a lookup of k1 followed in the next cycle
by a lookup of k0 answers k1 with k0's data and misses.

F1 An aged-out stash entry exposes an older table copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A learn of a key whose entry is retiring returns the entry to pending, and
the table keeps the older copy with the old address. When the entry then
expires and the sweep clears it, lookups see the older copy until the sweep
reaches its bucket.

#. Learn k2 at A1 and k0 at A1 (written into the table).
#. Learn k1 at A1. Both buckets are full, so k1 is pending in the stash.
#. The insertion of k1 kicks k2 into the stash and writes k1. k1 is retiring.
#. Learn k1 at A0. The entry returns to pending and is resolved.
#. k1 expires. The sweep clears its stash entry, and a lookup of k1 returns A1.

A renewal that meets the entry's write (F4) leaves the same older copy and
fails in the same way.

Fix (``SWEEP_CLEARS_COPY``): an expired stash entry is cleared by an operation
on its own key, which reads the key's two buckets and invalidates any table
copy of the key in the same write cycle as the clear. The sweep step that
found it takes one more read and write. The clear is skipped when the entry
was renewed after the read.

F2 A remove clears its stash entry before the table write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A remove that matches a stash entry also invalidates any table copy of the
key. When the entry is cleared at the read and the table is written later, a
lookup in between returns the older address from the table.

#. Learn k2 at A1, k0 at A1 and k1 at A1 (k1 pending in the stash).
#. The insertion of k1 kicks k2 and starts its write.
#. Learn k1 at A0. The entry is updated and stays pending (see F4).
#. Remove k1 at A0. The entry is cleared at the read, and until the write a
   lookup of k1 returns A1.

Fix (``CLEAR_WITH_WRITE``): the stash entry is cleared in the cycle of the
write that invalidates the table copy. F5 shows that this is still too early
for the pipeline.

F3 A learn that waits for the slot misses a victim of its own key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A learn matches the stash when it is taken. If its key is not there, it
waits for the maintenance slot, and the insertion that holds the slot may kick
that very key into the stash. The learn then reads both buckets, misses its
key in the table and takes a second stash entry for it.

#. Learn k2 at A1, k0 at A1 and k1 at A1 (k1 pending).
#. Learn k0 at A1 (a renewal). It waits for the slot.
#. The insertion of k1 kicks k0 from way 1 into the stash.
#. The learn reads the buckets and takes a new entry for k0. Two entries now
   hold k0, and a remove clears only one of them.

Fix (``RECHECK_STASH``): the learn matches the stash again on its read data
and updates the entry it finds there. A remove matches the stash on its read
data only.

F4 A renewal during the entry's table write is lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A learn of a key in the stash updates the entry at once. When this meets the
entry's own table write, the write carries the old address and the entry then
retires, so the table ends with the old address.

#. Learn k2 at A1, k0 at A1 and k1 at A1 (k1 pending).
#. The insertion of k1 kicks k2 and writes k1 at A1.
#. Learn k1 at A0 before that write is done. The entry holds A0.
#. The write finishes, k1 retires and is released, and lookups return A1.

Fix (``UPDATE_WINS``): an update in the cycle of the entry's write, or after
the write data was taken, marks the entry, and the write then leaves it
pending so that it is written again.

F5 A removed entry must hide the table copy for three cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is F2 at the cycle level. A lookup that read the macros in the cycle
before the remove's write still holds the older copy, and it compares the
stash one cycle after the clear.

#. From the full table (k2 at A1 in way 0, k0 at A1 in way 1, k1 pending at
   A1), the insertion of k1 kicks k2 and writes k1 at A1.
#. Learn k1 at A0 (retiring back to pending).
#. Remove k1 at A0. The write invalidates k1 in way 0 and clears the entry.
#. The lookup of k1 accepted three cycles before the write returns A1.

Fix (``TOMBSTONE``): at the remove's write the entry becomes a removed entry.
It keeps its key, matches lookups as a miss that wins over the table, and is
released three cycles later like a retiring entry. The sweep's clear of F1
does the same.

F6 A kick may find no free entry while an entry retires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The victim reserve keeps one entry free between learns, but a kick's victim
takes it, and the entry that made the kick holds its own entry for three
cycles after its write. A second kick in that window finds no free entry. In
the four-key size: k3 is learned into the stash, its insertion kicks k1, a
renewal of k3 meets the write (F4) and keeps k3 pending, k1 is written into an
expired slot and retires, and the next insertion of k3 needs a kick.

Rule: a kick that finds no free entry waits, and it may only do so while some
entry is retiring. The model checks that this always holds, so the wait is
bounded by the release delay. In the RTL it holds because no renewal returns
an entry to pending (see Differences from the RTL).

F7 The single-owner rule does not hold as written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A key may be in the stash and the table at once in two more cases than a
retiring entry with its own copy:

- A victim is in the stash with the same data as its table slot between the
  kick's read and its write.
- A renewal of a retiring entry leaves a pending entry over an older table copy
  (F1, F2 and F5 are about this case).

The model therefore checks one stash entry and one table copy per key, and
that a retiring entry matches its table copy. The lookup check covers the
rest, because the stash copy wins.

Decisions where the rules are silent
------------------------------------

- A learn, an insertion and a parked retry that find more than one free or
  expired slot take way 0 first, then slot 0. An expired slot counts as free.
- A learn of a key in the stash is resolved in the cycle it is taken, even
  while an insertion holds the maintenance slot.
- A kick that finds its victim's key in the stash takes no entry. The victim
  carries the kick count of the entry that displaced it, plus one. A learned
  entry starts at 0 and kicks from either way in the message model. An entry
  that returns to pending from retiring starts again at 0.
- A learn is resolved in the cycle of its table write. In the pipeline model
  a lookup accepted in the next cycle reads the macros after that write.
- Parked entries retry only after the sweep evicts something. A remove that
  frees a slot does not wake them, so they may stay parked next to a free
  slot until the next eviction.
- A lease can only run out for a key with no unresolved learn or remove,
  because a renewal sets a fresh expiry.

With this stage timing the pipeline model also passes when retiring and
removed entries are released one cycle after their write (4,138,455 states,
98 s), and fails when they are released in the cycle of the write. We keep
three cycles, as in the architecture, because the margin costs only entry
occupancy.

Test cases
----------

Each counterexample is written for the top-level testbench in
``tests/cases/model_<name>.txt``, one operation a line:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``collide wayN K...``
     - the keys hash into one bucket of way N (the testbench picks them)
   * - ``fill``
     - every bucket named by ``collide`` is filled with other keys until one
       slot is left
   * - ``learn K A``
     - a downstream frame that learns K at A, sent after the first beat of the
       previous frame has left; ``short`` gives a lease of a few ticks
   * - ``remove K A``
     - an upstream Release of K at A
   * - ``+a..+b``
     - the frame is sent a to b cycles after the previous first beat, and the
       case is run once for each offset
   * - ``resolved within N``
     - the frame leaves, or is dropped as refused, within N cycles
   * - ``expire K``
     - wait until the lease of K has run out
   * - ``wait N``
     - wait N cycles
   * - ``lookup K hit A``, ``lookup K miss``
     - one lookup accepted in the cycle after the previous first beat (or
       ``at +N`` cycles after it) and its response
   * - ``lookup K every cycle from +a to +b``
     - a lookup in every cycle of that window, relative to the previous line,
       each answered ``hit A`` or ``never A``; ``+sweep`` is one full sweep

.. list-table::
   :header-rows: 1

   * - File
     - Finding
   * - ``model_sweep_copy.txt``
     - F1
   * - ``model_clear_with_write.txt``
     - F2
   * - ``model_recheck_stash.txt``
     - F3
   * - ``model_update_wins.txt``
     - F4
   * - ``model_tombstone.txt``
     - F5
   * - ``model_victim_reserve.txt``
     - DR2 and F6, at the design's stash depth
   * - ``model_retire_delay.txt``
     - release of retiring entries
   * - ``model_register_addresses.txt``
     - DR8

Differences from the RTL
------------------------

The learner as built is stricter than the message model in four places, so the
model covers more interleavings than the RTL can produce, and not the other way
round:

- The RTL takes a frame request only when the learner is idle. The model lets a
  learn of a key held in the stash resolve while an insertion holds the slot.
- The RTL matches a remove against the stash before its read, which is safe
  because one operation runs at a time. The model matches it on the read data
  (the F3 fix).
- The RTL retries a kick that found no free entry without waiting for a
  retiring entry. The model lets the kick wait only while an entry is retiring
  (F6), so the bound on that wait is not checked for the RTL.
- The model returns a retiring entry to pending on a renewal (the F4 fix).
  The RTL updates only pending and parked entries. A renewal of a key whose
  entry is retiring, or was freed after the match, reads the buckets and
  writes the table copy in place, as the model does for a key that is not in
  the stash. By the learner's stage timing its table write comes after the
  retiring entry is released, so a lookup never meets that entry next to a
  newer table copy. No
  entry becomes pending outside the victim reserve, which keeps the F6 rule
  true in the RTL.
