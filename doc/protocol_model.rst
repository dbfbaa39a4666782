Protocol model of the binding table
===================================

The binding table is a two-way cuckoo table with two-slot buckets, a stash of
pending learns, a learner that writes learns, renewals, removes and cuckoo
kicks, an aging sweep and a six-cycle lookup pipeline. Lookups read the macros
and the stash at different cycles while maintenance changes both, so we check
the protocol in Murphi (rumur) before the RTL is finished. There are two
models:

- ``model/binding_messages.m`` has the operations as messages between the
  frame path, the learner, the aging sweep and the table.
- ``model/binding_pipeline.m`` has the lookup pipeline cycle by cycle with the
  macros, the stash and the pipeline registers.

``make model`` generates, compiles and runs both. ``make model-broken`` runs
deliberately broken variants that must fail.

Message model
-------------

Contents
~~~~~~~~

The frame path sends learns and removes to the learner, one at a time, and
takes exactly one response (resolved or refused) for each. The learner, the
background insertion and the aging sweep share one maintenance slot. The
holder of the slot sends a read of a bucket pair to the table and gets the
read data back, then sends at most one write and gets a write-done. A message
that the receiving state does not expect is an error. Stash updates that need
no table access (a learn of a key held in the stash, freeing a retiring
entry) happen between these messages.

A lease running out is a step of its own that marks every copy of one key as
expired. Lookups are not messages. The check of every lookup is an invariant
that is evaluated in every state, so a lookup in the state right after a
resolution is covered.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Value
   * - keys
     - 3 (k0 and k1 in buckets 0 and 0, k2 in buckets 0 and 1)
   * - table
     - 2 buckets x 2 ways x 1 slot
   * - stash
     - 3 entries
   * - kick limit
     - 1
   * - addresses
     - 2
   * - requests from the frame path
     - 4 (see below)

Properties
~~~~~~~~~~

- At most one stash entry per key, and at most one table copy per key.
- A retiring entry has a table copy with the same key and address, unless it
  has expired.
- A lookup of a key returns the latest resolved binding. While a learn or
  remove of that key is unresolved, the lookup may also return its new value
  (or a miss for a remove). An expired binding may be missed.
- A refusal is only sent for a learn of a key that is not in the stash.
- Every request can still be resolved from every reachable state (a rumur
  liveness property).

Findings
--------

Each finding was found with the rule as first written and is fixed in the
model by the rule change given. The flag in the model's ``RULE CHOICES``
section selects the first rule again.

F1 An aged-out stash entry exposes an older table copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A learn of a key whose entry is retiring returns the entry to pending, and
the table keeps the older copy. When the entry then expires and the sweep
clears it, the older copy is visible with the replaced address until the
sweep reaches its bucket.

#. Learn k2 at A1 and k0 at A1 (both written into the table).
#. Learn k1 at A1 (both buckets full, pending in the stash).
#. The insertion of k1 kicks k2 into the stash and writes k1 (k1 retiring).
#. Learn k1 at A0 (retiring back to pending, resolved).
#. k1 expires, the sweep clears its stash entry, and a lookup of k1 returns
   A1.

Fix (``SWEEP_CLEARS_COPY``): an expired stash entry is cleared by a
maintenance operation on its own key, which reads the key's two buckets and
invalidates any table copy of the key in the same write cycle as the clear.
The sweep step that found it pays one extra read and write.

F2 A remove clears the stash entry before the table write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A remove that matches a stash entry must also invalidate the older table
copy of the key. When the entry is cleared at the read and the table is
written later, a lookup in between returns the older address.

#. k0 is pending at A1 in the stash and its insertion is writing.
#. Learn k0 at A0 (the stash entry is updated, resolved).
#. Remove k0 at A0. The stash entry is cleared at the read, and a lookup of k0
   returns A1 from the table until the write.

Fix (``CLEAR_WITH_WRITE``): the stash entry is cleared in the cycle of the
write that invalidates the table copy. The pipeline model checks how long it
must go on hiding the table copy.

Decisions where the rules are silent
------------------------------------

- A learn, the insertion and a parked retry that find more than one free or
  expired slot take way 0 first, then slot 0.
- A kick that finds no free stash entry for its victim is abandoned without a
  write, and the entry stays pending. A victim whose key is in the stash needs
  no entry.
- The victim carries the kick count of the entry that displaced it, plus one.
  A learned entry starts at 0 and may kick from either way. An entry that
  returns to pending from retiring starts again at 0.
- A lease can only run out for a key with no unresolved learn or remove,
  because a renewal sets a fresh expiry and cannot expire before its frame
  leaves.
