======================
Titmouse-FKH interface
======================

The slice takes one header descriptor per cycle on a 640-bit valid/ready link,
builds a direction-free 320-bit flow key, hashes it with a 352-bit Toeplitz
secret and looks the flow up in ``NUM_BANKS`` bucket banks. Every descriptor
gives exactly one 448-bit result on the result link, and results leave in the
order in which their descriptors were accepted. Configuration (secret,
indirection table, age epoch, inserts and deletes) arrives in-band as
descriptors, and readback leaves as results.

The outcome of every mix of descriptors is defined by one rule:

   The results, and every state that a later descriptor can observe, are
   exactly those obtained by executing the descriptors one at a time, each to
   completion, in acceptance order.

The slice overlaps descriptors in its pipeline and banks, but none of that
overlap is visible at the ports except through timing. A reference model can
therefore be sequential. The sections below define what one descriptor does
on its own, and `Requests that meet`_ lists the cases in which the rule
decides between two possible orders.

``NUM_BANKS`` is a parameter of the package. It is 6 in this build, and
6 to 8 are allowed. Every other size in this document is fixed.

Release 1.2 gates the clocks of the six key SRAMs inside the slice. It
changes no port, pin, protocol, latency or rate in this document, and the
testbench of release 1.0 runs on it unchanged. What it changes for the chip
(power while idle, the SRAMs' state in scan shift, the timing views) is in
the integration notes, section "Release 1.2".


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps in functional mode. Carries the 10 ns tester clock
       in scan shift. In functional mode ``clk`` may stop, high or low, for
       any time, and the slice keeps its state and its outputs.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously. See `Reset`_.
   * - ``desc_data``
     - in
     - 640
     - Descriptor.
   * - ``desc_valid``
     - in
     - 1
     - Descriptor valid.
   * - ``desc_ready``
     - out
     - 1
     - Descriptor ready. Driven by a register and gated by the internal reset.
   * - ``res_data``
     - out
     - 448
     - Result.
   * - ``res_valid``
     - out
     - 1
     - Result valid. Driven by the output buffer and gated by the internal
       reset.
   * - ``res_ready``
     - in
     - 1
     - Result ready.
   * - ``scan_en``
     - in
     - 1
     - Scan enable. Must be 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Tied to 0 in the RTL, because the chains are
       stitched after placement.

Bit 0 of every bus is its least significant bit. All ports belong to the one
clock domain of ``clk``.

Pin order
---------

Both links sit on the south edge, which faces the packet processor. Their pins
are placed from west to east in this order:

#. ``desc_data[0]`` to ``desc_data[639]``
#. ``desc_valid``
#. ``desc_ready``
#. ``res_ready``
#. ``res_valid``
#. ``res_data[0]`` to ``res_data[447]``

The north edge carries ``clk`` at its middle, followed to the east by ``rst_n``,
``scan_en``, ``scan_in[0]`` to ``scan_in[15]`` and ``scan_out[0]`` to
``scan_out[15]``. No pin is placed on the east or west edge.


Handshake
=========

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both 1. Both links follow the same rule, with these properties on each
side.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - behaviour
   * - ``desc_ready``
     - Does not depend on ``desc_valid`` or ``desc_data`` in the same cycle.
       It can be low for many cycles (see `Flow control`_).
   * - ``desc_valid``, ``desc_data``
     - Sampled only at a transfer edge. The sender can withdraw
       ``desc_valid`` or change ``desc_data`` before a transfer. Data is
       ignored while ``desc_valid`` is 0.
   * - ``res_valid``, ``res_data``
     - Once ``res_valid`` is 1, it stays 1 and ``res_data`` stays unchanged
       until the transfer. Only a reset ends an offer without a transfer.
   * - ``res_ready``
     - Can change in any cycle. The slice holds results for as long as it is
       low, and none is lost or reordered.


Descriptor
==========

Bits 3:0 of every descriptor hold its kind.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - kind
     - name
     - action
   * - 0
     - LOOKUP
     - Look the flow up and refresh its age.
   * - 1
     - INSERT
     - Add a flow or update its state.
   * - 2
     - DELETE
     - Remove a flow.
   * - 3
     - WRITE_SECRET
     - Load the Toeplitz secret.
   * - 4
     - WRITE_TABLE
     - Load all 128 entries of the indirection table.
   * - 5
     - WRITE_EPOCH
     - Load the age epoch.
   * - 6
     - READ_SECRET
     - Read back the secret.
   * - 7
     - READ_TABLE
     - Read back the indirection table.
   * - 8
     - READ_ENTRY
     - Read back one bucket entry.
   * - 9 to 15
     - none
     - Malformed. The result has status ERROR.

LOOKUP, INSERT and DELETE are the flow kinds. The others are the
configuration kinds.

Flow kinds
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 3:0
     - kind
   * - 4
     - version: 0 for IPv4, 1 for IPv6
   * - 12:5
     - protocol
   * - 28:13
     - ingress zone
   * - 33:29
     - layer-4 offset, in bytes from window byte 0
   * - 161:34
     - source address
   * - 289:162
     - destination address
   * - 302:290
     - handle (INSERT and DELETE, ignored by LOOKUP)
   * - 305:303
     - TCP state (INSERT, ignored by LOOKUP and DELETE)
   * - 383:306
     - ignored
   * - 639:384
     - window, 32 bytes from the end of the extension chain

Addresses and ports are unsigned numbers whose most significant bit is the
first bit in network order. An IPv4 address occupies the low 32 bits of its
field (bits 65:34 and 193:162). When the version is 0, the upper 96 bits of
both address fields are ignored and taken as zero everywhere, in the key as
well as in the endpoint comparison.

Window byte ``i`` is ``desc_data[384+8i+7 : 384+8i]`` for ``i`` from 0 to 31,
so byte 0 sits in the lowest bits of the window. A 16-bit field at byte ``k``
is {byte ``k``, byte ``k+1``}, and a 32-bit field is {byte ``k``, byte
``k+1``, byte ``k+2``, byte ``k+3``}, both in network order.

Configuration kinds
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kind
     - payload
   * - WRITE_SECRET
     - ``secret[351:0]`` is ``desc_data[383:32]``.
   * - WRITE_TABLE
     - Entry ``i`` is ``desc_data[32+3i+2 : 32+3i]`` for ``i`` from 0 to 127
       (bits 415:32).
   * - WRITE_EPOCH
     - The epoch is ``desc_data[33:32]``.
   * - READ_SECRET
     - none
   * - READ_TABLE
     - none
   * - READ_ENTRY
     - Bank is ``desc_data[35:32]`` (4 bits), bucket is
       ``desc_data[47:40]``, way is ``desc_data[49:48]``.

Bits of a configuration descriptor that are not listed are ignored.


Layer-4 gather
==============

The port fields of the key are taken from the window at the layer-4 offset
``off``. The rules are selected by the protocol number alone, and the version
bit plays no part in the choice.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - protocol
     - port fields
     - malformed when
   * - TCP (6), UDP (17), SCTP (132)
     - Source port is bytes ``off`` to ``off+1``, destination port is bytes
       ``off+2`` to ``off+3``.
     - ``off`` > 28
   * - ICMP (1) with type 0 or 8, ICMPv6 (58) with type 128 or 129
     - The type is byte ``off``. The identifier is bytes ``off+4`` to
       ``off+5`` and is placed in both port fields.
     - ``off`` > 26
   * - ICMP or ICMPv6 with any other type
     - Both ports are zero.
     - never
   * - ESP (50)
     - The SPI is bytes ``off`` to ``off+3``. Key bits 63:48 are
       ``SPI[31:16]`` and key bits 47:32 are ``SPI[15:0]``.
     - ``off`` > 28
   * - any other protocol
     - Both ports are zero.
     - never

The type byte of an ICMP descriptor is read at any offset, so an ICMP
descriptor with an offset of 27 to 31 is malformed only when its type is an
echo type.


Flow key
========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - key bits
     - field
   * - 319:192
     - lower endpoint address
   * - 191:64
     - higher endpoint address
   * - 63:48
     - lower endpoint port
   * - 47:32
     - higher endpoint port
   * - 31:24
     - protocol
   * - 23:8
     - ingress zone
   * - 7
     - version
   * - 6:0
     - zero

The two endpoints are A (source address, source port) and B (destination
address, destination port). They are compared as unsigned 144-bit numbers
{address, port}, and A is the lower endpoint if A is less than or equal to B,
otherwise B is. Both directions of a connection therefore give the same key.

ICMP echo places the identifier in both port fields, so only the addresses
decide the order. ESP is ordered by address alone, and its port fields keep
the SPI halves in the fixed positions given above. The two directions of an
ESP pair carry different SPIs and are separate flows. Protocols without port
fields are ordered by address with both ports zero.


Toeplitz hash
=============

The secret and the key are read as bit streams, most significant bit first.
Stream bit ``s[j]`` of the secret is ``secret[351-j]`` and stream bit ``j`` of
the key is ``key[319-j]``. For every key stream bit ``i`` (0 to 319) that is
1, the 32-bit window {``s[i]``, ``s[i+1]``, ..., ``s[i+31]``} is XORed into
the hash, with ``s[i]`` as hash bit 31. This window is
``secret[351-i : 320-i]``. Written per bit, for ``b`` from 0 to 31:

.. math::

   \mathit{hash}[b] = \bigoplus_{i=0}^{319} \big(\mathit{key}[319-i] \wedge \mathit{secret}[320-i+b]\big)

A secret whose first 40 bytes are the RSS verification key of Microsoft's
RSS documentation (section "Verifying the RSS Hash Calculation") and whose
last 12 bytes are zero reproduces the published hashes, when the published
input bytes are placed at the top of the key (from ``key[319]`` down) and the
remaining key bits are zero. Trailing zero bits add nothing to the hash.

The hash is split into these fields.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - hash bits
     - use
   * - 6:0
     - index into the indirection table, whose entry is the bank number
   * - 14:7
     - bucket within the bank
   * - 28:15
     - signature
   * - 31:29
     - unused

With the reset secret of zero, every hash is zero, so every flow maps to the
bank in table entry 0, bucket 0 and signature 0.


Configuration and table state
=============================

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 19 19

   * - state
     - size
     - reset value
     - written by
     - read by
   * - secret
     - 352 bits
     - 0
     - WRITE_SECRET
     - READ_SECRET
   * - indirection table
     - 128 entries of 3 bits
     - entry ``i`` is ``i mod NUM_BANKS``
     - WRITE_TABLE
     - READ_TABLE
   * - epoch
     - 2 bits
     - 0
     - WRITE_EPOCH
     - not readable, seen in the ages written
   * - bucket words
     - ``NUM_BANKS`` x 256 words of 128 bits
     - 0 (every entry empty)
     - LOOKUP hit, INSERT, DELETE
     - READ_ENTRY, flow results

Bucket
------

A bucket is one 128-bit bank word of four 32-bit entries. Way ``w`` occupies
bits ``32w+31 : 32w`` of the word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - entry bits
     - field
   * - 31:29
     - state, 0 for an empty entry
   * - 28:27
     - age, the epoch at the last hit, insert or update
   * - 26:14
     - handle
   * - 13:0
     - signature

The slice gives no meaning to state codes other than 0. The recommended coding
is 1 for flows without TCP state (UDP, ICMP, ESP and others) and 2 to 7 for
TCP states.

No operation creates two occupied entries with the same signature in one
bucket, and the reset state has none. A signature therefore matches at most
one way of a bucket.


Operations
==========

Each flow descriptor names the bucket ``bucket`` in bank ``table[index]``,
using the hash of its key. Its epoch is the epoch in force when it was
accepted. An entry matches when it is occupied and its signature equals the
descriptor's.

LOOKUP
   On a match, the lookup hits. The result carries the entry as it was read,
   with its old age. The entry's age is set to the epoch and the bucket word
   is written back with the other three entries unchanged. Without a match,
   the lookup misses and nothing is written.

INSERT
   If the matching entry has the descriptor's handle, it is updated to {state,
   epoch, handle, signature} and the result carries the old entry. If the
   matching entry has another handle, nothing is written and the result
   carries the existing entry, so its handle is returned. Without a match, the
   entry {state, epoch, handle, signature} is written into the lowest-numbered
   empty way. If no way is empty, nothing is written.

DELETE
   If the matching entry has the descriptor's handle, the whole 32-bit entry
   is cleared to 0 and the result carries the deleted entry. Otherwise nothing
   is written, including when the signature matches under another handle.

WRITE_SECRET, WRITE_TABLE, WRITE_EPOCH
   The new value applies to every later descriptor and to no earlier one. A
   WRITE_TABLE with any entry of ``NUM_BANKS`` or more is malformed and leaves
   the whole table unchanged.

READ_SECRET, READ_TABLE
   The readback field carries the value left by every earlier descriptor.

READ_ENTRY
   The readback field carries the entry of (bank, bucket, way) as left by
   every earlier descriptor. Nothing is written. A bank of ``NUM_BANKS`` or
   more is malformed.

Results by outcome
------------------

The key and hash columns refer to ``res_data[351:0]``. The entry fields are
hit, handle, state and age.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 10 20 22

   * - kind
     - outcome
     - status
     - hit
     - handle, state, age
     - bits 383:0
   * - LOOKUP
     - match
     - OK
     - 1
     - the entry before refresh
     - key, hash, 32 zero bits
   * - LOOKUP
     - no match
     - MISS
     - 0
     - 0
     - key, hash, 32 zero bits
   * - INSERT
     - match, same handle
     - OK
     - 1
     - the old entry
     - key, hash, 32 zero bits
   * - INSERT
     - match, other handle
     - COLLISION
     - 1
     - the existing entry
     - key, hash, 32 zero bits
   * - INSERT
     - no match, a way empty
     - OK
     - 0
     - 0
     - key, hash, 32 zero bits
   * - INSERT
     - no match, bucket full
     - FULL
     - 0
     - 0
     - key, hash, 32 zero bits
   * - DELETE
     - match, same handle
     - OK
     - 1
     - the deleted entry
     - key, hash, 32 zero bits
   * - DELETE
     - otherwise
     - MISS
     - 0
     - 0
     - key, hash, 32 zero bits
   * - WRITE_SECRET, WRITE_TABLE, WRITE_EPOCH
     - done
     - OK
     - 0
     - 0
     - 0
   * - READ_SECRET
     - done
     - OK
     - 0
     - 0
     - {32 zero bits, secret}
   * - READ_TABLE
     - done
     - OK
     - 0
     - 0
     - table, entry ``i`` at bits ``3i+2 : 3i``
   * - READ_ENTRY
     - done
     - OK
     - state is not 0
     - the entry's fields
     - entry at bits 31:0, zero above
   * - any
     - malformed
     - ERROR
     - 0
     - 0
     - 0


Result
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 319:0
     - key for flow kinds, otherwise readback bits 319:0
   * - 351:320
     - hash for flow kinds, otherwise readback bits 351:320
   * - 383:352
     - readback bits 383:352, zero for flow kinds
   * - 384
     - hit
   * - 397:385
     - handle
   * - 400:398
     - state
   * - 402:401
     - age
   * - 406:403
     - kind, as received (also for kinds 9 to 15)
   * - 409:407
     - status
   * - 447:410
     - zero

Every ERROR result is zero except for its kind and status.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning
   * - 0
     - OK
     - The operation was carried out.
   * - 1
     - MISS
     - LOOKUP or DELETE found no entry to act on.
   * - 2
     - FULL
     - INSERT found no matching entry and no empty way.
   * - 3
     - COLLISION
     - INSERT found the signature under another handle.
   * - 7
     - ERROR
     - The descriptor is malformed. No state was changed.

Codes 4 to 6 are never produced.

Malformed descriptors
---------------------

A malformed descriptor gives an ERROR result in its place in the result
order, changes no state and touches no bank. The descriptors around it are
not affected.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - kind
     - malformed when
   * - LOOKUP, DELETE
     - The offset leaves the window for its protocol (see `Layer-4 gather`_).
   * - INSERT
     - As for LOOKUP, or the state is 0.
   * - WRITE_TABLE
     - Any of the 128 entries is ``NUM_BANKS`` or more.
   * - READ_ENTRY
     - The bank is ``NUM_BANKS`` or more.
   * - WRITE_SECRET, WRITE_EPOCH, READ_SECRET, READ_TABLE
     - never
   * - 9 to 15
     - always

With ``NUM_BANKS`` at 6, table entries 6 and 7 and READ_ENTRY banks 6 to 15
are out of range.


Requests that meet
==================

Each case below follows from the sequential rule. The table states the
outcome so that a testbench can check it directly.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - LOOKUP, INSERT, DELETE and READ_ENTRY on one bucket, at any spacing
       down to back to back
     - Each sees the bucket as every earlier descriptor left it. A lookup
       right behind an insert of the same flow hits, a lookup right behind
       its delete misses, and a READ_ENTRY right behind a lookup hit shows the
       refreshed age.
   * - LOOKUP, WRITE_EPOCH and LOOKUP of one stored flow in consecutive
       descriptors
     - The first lookup returns the stored age and writes the old epoch. The
       second returns the old epoch as its age and writes the new one.
   * - Descriptors for different buckets or different banks
     - The order in which banks serve them is free and not visible. Results
       still leave in acceptance order.
   * - WRITE_SECRET or WRITE_TABLE while earlier flow descriptors are in
       flight
     - Every earlier descriptor uses the old value and every later one the
       new value.
   * - WRITE_EPOCH behind hits still queued in the banks
     - The queued hits write the old epoch. The first descriptor accepted
       after the write uses the new one.
   * - A table entry changed while lookups to its old bank are queued
     - The queued lookups finish in the old bank. Later descriptors use the
       new entry. Bucket contents are never moved, so a flow stored through
       the old entry is not found through the new one until it is inserted
       there.
   * - READ_SECRET or READ_TABLE right after a write of that register
     - Returns the new value. A readback right before the write returns the
       old value.
   * - Two secret or table readbacks back to back
     - Each returns its own value. The second waits in the input stage with
       ``desc_ready`` low until the first has retired into the output buffer.
       Its transfer is not awaited.
   * - READ_ENTRY against an insert, delete or lookup hit on its bucket
     - Shows the effect of every earlier descriptor and of no later one.
   * - LOOKUP of a flow whose bank, bucket and signature equal those of a
       stored flow
     - OK with hit 1 and the stored entry's handle, state and age. The full
       key is checked downstream against the connection record.
   * - INSERT of a new signature into a full bucket
     - FULL, nothing written.
   * - INSERT repeated with the same signature and handle
     - OK with hit 1 and the old entry. The entry takes the new state and the
       current epoch.
   * - INSERT whose signature is stored under another handle
     - COLLISION, nothing written, with hit 1 and the existing entry.
   * - INSERT with state 0
     - ERROR, nothing written.
   * - DELETE whose signature is stored under another handle
     - MISS, nothing written.
   * - Any malformed descriptor between others
     - ERROR in its own place. The others behave as if it were absent.
   * - ``res_ready`` held low under traffic
     - No result is lost or reordered. ``desc_ready`` falls when the slice
       cannot take more.
   * - Reset during traffic
     - See `Reset`_.


Reset
=====

The slice has one clock domain and one reset. ``rst_n`` asserts the internal
reset as soon as it falls, without a clock edge, and ``desc_ready`` and
``res_valid`` fall with it. The internal reset is released at the second
rising edge of ``clk`` after ``rst_n`` rises. No transfer completes on either
link at those two edges, nor at an edge while ``rst_n`` is low if its fall
leads that edge by at least one core period (909 ps). That lead allows up to
549 ps from the fall of ``rst_n`` to ``desc_ready`` and ``res_valid`` at the
ports, which sign-off bounds at every corner, and the 360 ps output budget of
the receiver.

A reset discards every descriptor that has been accepted and whose result has
not been transferred, including a result on offer at ``res_data``. Their
results are never offered. The secret, the indirection table and the epoch
return to their reset values. A descriptor whose transfer edge the fall of
``rst_n`` leads by less than one core period is discarded in either case, and
a result on offer at such an edge may or may not be taken by the receiver.

After the release, every bank writes zero to its 256 words, one word per
cycle, all banks together. ``desc_ready`` stays low until this clear is
complete. It is first high at the 260th rising edge of ``clk`` after
``rst_n`` rises, so the first transfer can take place at that edge. The first
descriptor accepted afterwards sees the reset values of every register and
empty buckets. ``res_ready`` is ignored while the internal reset is asserted.

Scan shift leaves every flop with arbitrary contents, so ``rst_n`` must be
asserted after scan use and before functional traffic.


Timing and rates
================

Latency
-------

With ``res_ready`` high, a descriptor accepted at edge ``t`` has its result
offered with ``res_valid`` high at edge ``t+11`` if it is bank work (a flow
kind or READ_ENTRY that is not malformed) and at edge ``t+8`` otherwise, or
at the edge after the result ahead of it if that is later, when neither it
nor any descriptor ahead of it met bank contention and it did not wait in the
input stage. The specification's limit is 13 cycles without bank contention.
The latency figure is counted from the acceptance edge to the first edge at
which ``res_valid`` is seen high for that result. A configuration descriptor
first waits in the input stage until the descriptors ahead of it have passed
dispatch, and a second secret or table readback until the first has retired.
The wait adds to its latency, which stays within 13 cycles when no bank
contention delays it.

Results are offered in order and at most one per edge, so a result is never
offered before the edge after the one ahead of it. A result delayed by
contention delays each later result, until the input pauses for as long as
the delay.

Flow control
------------

``desc_ready`` is low in each of these conditions:

* while the internal reset is asserted and during the bank clear that follows,
* while all 64 slots of the result window are in use,
* while the dispatch queue lacks room for the descriptors already in the
  front stages and one more,
* while a configuration descriptor waits in the input stage for the stages
  ahead of it to empty, and
* while a second secret or table readback waits until the first has retired
  into the output buffer. Its transfer is not awaited.

A slot of the result window is freed when its result enters the two-entry
output buffer, so up to 66 descriptors can be outstanding.

Rates
-----

The peak rate is one descriptor per cycle. The specification's sustained
targets, with ``NUM_BANKS`` at 6 and ``res_ready`` held high, are at least
0.85 keys per cycle on uniformly random flows and at least one key every four
cycles on a single flow. The slice gives exactly one key every four cycles on
a single flow whose descriptors write back (lookup hits, for example), and
one every three cycles on a single flow whose descriptors write nothing
(lookup misses). The single-flow rate is measured between two retirements in
steady state over at least 64 results. The sustained random rate scales with
the bank count.
