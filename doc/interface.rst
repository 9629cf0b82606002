Kittiwake-TRQ interface
=======================

Kittiwake-TRQ is one slice of the shared L2 TLB. It takes translation
requests from the crossbar, answers TLB hits at once, merges misses to one
page into a page group, sends one walk per group to the page-table walker and
answers every request of the group when the fill returns. This page gives
what is seen at the ports and registers, complete enough to verify the block
from. The internal structure is in the specification.

All ports are synchronous to the rising edge of ``clk_core``. A transfer on a
valid/ready port happens at an edge where both signals are 1. Every output is
driven by a flop.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - clock, 850 MHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk_core``
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 112
     - request port (crossbar)
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, 72
     - response port (crossbar)
   * - ``walk_valid``, ``walk_data``
     - out
     - 1, 52
     - walk request to the page-table walker, credit based
   * - ``walk_credit``
     - in
     - 1
     - one pulse per walker slot made available
   * - ``walk_enable``
     - out
     - 1
     - the walker may hold walks and send credits while this is 1
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 96
     - fill from the page-table walker
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the eight chains; ``scan_en`` must be 0 in
       function

Request format
--------------

``req_data`` carries one of three packets, told apart by the opcode.

.. list-table::
   :header-rows: 1

   * - bits
     - lookup (opcode 1)
     - configuration write (2) and read (3)
   * - [3:0]
     - opcode
     - opcode
   * - [7:4]
     - access type (carried, not interpreted)
     - ignored
   * - [31:8]
     - requester tag
     - requester tag
   * - [39:32]
     - virtual page [7:0]
     - register address
   * - [47:40]
     - virtual page [15:8]
     - ignored
   * - [67:48]
     - virtual page [35:16]
     - write data [19:0]
   * - [79:68]
     - ASID [11:0]
     - write data [31:20]
   * - [83:80]
     - ASID [15:12]
     - write data [35:32], ignored
   * - [111:84]
     - reserved, ignored
     - write data [63:36], ignored

So a lookup holds the virtual page in [67:32] and the address space ID
(ASID) in [83:68]. A configuration packet holds the register address in
[39:32] and 64 bits of write data in [111:48], of which the registers use the
low 32 bits ([79:48]).

Any other opcode is answered at once with status ``FAULT``, a physical page
and attributes of zero, and counts in ``REQUEST_ERRORS``.

Response format
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - status: 0 ``HIT``, 1 ``FILLED``, 2 ``FAULT``, 3 ``CONFIG``
   * - [25:2]
     - requester tag of the request answered
   * - [61:26]
     - physical page; for ``CONFIG``, the register value in [57:26] and
       zero above
   * - [69:62]
     - attributes; zero for ``CONFIG``
   * - [71:70]
     - zero

``HIT`` is a lookup answered from the TLB. ``FILLED`` is a lookup answered
from its page group, either after the group's fill or as a late hit on a group
that was already filled. ``FAULT`` is a lookup whose walk returned a fault, or
a request with an unknown opcode. ``CONFIG`` acknowledges a configuration
packet.

Every accepted request gets exactly one response, which carries its tag. The
order of responses between requests is free, except for the response of an
invalidate (see Invalidate). A response to a lookup carries the physical page
and attributes of the latest fill taken for its page and ASID, as of some edge
from the lookup's acceptance to its response, since the last invalidate or
reset, counting only fills that matched a walking group (a
dropped fill changes nothing).

Walk and fill formats
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - field
   * - ``walk_data``
     - [35:0]
     - virtual page
   * - ``walk_data``
     - [51:36]
     - ASID
   * - ``fill_data``
     - [35:0]
     - virtual page
   * - ``fill_data``
     - [51:36]
     - ASID
   * - ``fill_data``
     - [87:52]
     - physical page
   * - ``fill_data``
     - [95:88]
     - attributes; bit 95 (attribute bit 7) marks a fault

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``AGE_LIMIT``
     - read, write
     - 128
     - cycles a filled group may wait before miss responses go ahead of
       hits; a write keeps data [11:0] and stores 8 if that is below 8
   * - 0x01
     - ``INVALIDATE``
     - write
     - 0
     - a write of any value invalidates the whole TLB; reads return 0
   * - 0x02
     - ``FILL_ERRORS``
     - read, write clears
     - 0
     - fills that matched no walking group; 16 bits, saturating
   * - 0x03
     - ``REQUEST_ERRORS``
     - read, write clears
     - 0
     - requests with an unknown opcode and configuration packets with an
       unknown address; 16 bits, saturating
   * - 0x04
     - ``GROUP_COUNT``
     - read
     - ``GROUPS``
     - number of page-group entries built in; a write is ignored and
       answered with the value

A read of ``FILL_ERRORS`` counts every fill dropped at an edge before the one
that accepted the read. ``REQUEST_ERRORS`` counts in request order. A count in
the cycle of a clearing write is kept, so the write is answered 1.

A configuration packet is answered with status ``CONFIG``. The value field
holds the register's value after the packet (the stored value for a write,
the value read for a read, 0 for ``INVALIDATE``). A packet with an unknown
address is answered with value 0 and counts in ``REQUEST_ERRORS``.
Configuration packets take effect in request order with lookups. An
``AGE_LIMIT`` write applies from then on to every filled group, whenever its
lookups were accepted.

Request port
------------

``req_ready`` is registered. It is 1 only while the block can take a lookup
in the next cycle whatever its outcome, so there is no combinational path
from ``req_valid`` to ``req_ready``. ``req_valid`` may fall, and ``req_data``
change, before the request is taken. With ``rsp_ready`` held at 1 and every
lookup a hit, the block accepts one request and delivers one response every
cycle without a gap.

Hit latency: a lookup that hits, accepted at edge *k* with no other response
waiting and ``rsp_ready`` at 1, is presented with ``rsp_valid`` from edge
*k* + 4, one cycle later for each refill that takes the TLB port while it
waits to read. The specification allows at most 6 without such contention.

``req_ready`` is 0 while ``rst_n`` is asserted, during the clear that follows
reset, from the edge that accepts an invalidate until that invalidate's
response is in the response queue, and while the response or miss queues are
too full.

Response port
-------------

``rsp_valid`` stays 1 and ``rsp_data`` stays unchanged until the response is
taken. ``rsp_ready`` may be 0 for any length of time; the block then stops
accepting requests once its queues are full and loses nothing.

Hits go first. Miss responses (``FILLED`` and ``FAULT`` of lookups that
waited for a walk, and late hits) go first while any filled group with a
request still to be drained, or any miss response already queued, is older
than ``AGE_LIMIT`` cycles, counted from the edge that accepted the group's
fill. A group or response found older than the limit stays so until it has
left, even if ``AGE_LIMIT`` is raised meanwhile. So with ``rsp_ready`` at 1 and
a hit offered every cycle, every response of a group of *N* requests that is
the oldest filled group leaves within ``AGE_LIMIT`` + 2 *N* + 32 cycles of
its fill.

Walk port
---------

``walk_enable`` is 0 while ``rst_n`` is asserted and while the block clears
its TLB (after reset and during an invalidate's sweep), and 1 otherwise.

While ``walk_enable`` is 0, the walker sends no credit, drops every walk it
holds and sends no fill for them. When ``walk_enable`` rises, the walker sends
one ``walk_credit`` pulse for each free slot, and afterwards one pulse for
each slot it frees, a slot being freed when its fill is taken. One pulse is
one credit; pulses may come in consecutive cycles.

The block counts credits only while ``walk_enable`` is 1 and holds at most
15 (a pulse beyond 15 is ignored). Its count is 0 whenever ``walk_enable`` is
0 (in reset, in the clear after it and in an invalidate's sweep), so after
each rise it holds only the credits returned for that rise. Each walk is a
one-cycle ``walk_valid`` pulse with its ``walk_data`` and uses one credit.
A walk uses its credit at the edge that raises ``walk_valid``, and a pulse at
that edge is counted against what is left.
``walk_valid`` is never 1 without a credit in hand, and never 1 while
``walk_enable`` is 0.

One walk is sent per page group, and at most one group exists for a page and
ASID, so no page and ASID has two walks outstanding. Waiting groups send their
walks in the order the groups were allocated.

Fill port
---------

``fill_ready`` is 0 while ``rst_n`` is asserted, while the TLB is cleared, and
while the fill register or refill queue is full. A fill is matched against the
group of its page and ASID:

* A group waiting for its walk's answer takes the translation, and every
  request of the group is answered ``FILLED`` (or ``FAULT`` if attribute bit
  7 is set) with the fill's physical page and attributes.
* A fill that matches no group whose walk was sent is dropped and counts in
  ``FILL_ERRORS``. So is a second fill for a group already filled.

A fill without a fault is written into the TLB, so lookups of its page
accepted after the edge that takes the fill hit until the entry is replaced
or invalidated. A faulting fill is not
written.

Reset
-----

``rst_n`` resets the whole block, and may be asserted at any time, for one
cycle or more. At the first edge that samples ``rst_n`` at 0, ``req_ready``,
``rsp_valid``, ``fill_ready``, ``walk_valid`` and ``walk_enable`` fall. A
transfer at that same edge is taken before reset and is then lost with
everything else in flight: a request or fill taken there is never answered,
and a response taken there is delivered. No port transfers at a later edge
that samples ``rst_n`` at 0, whatever ``req_valid``, ``rsp_ready`` and
``fill_valid`` are, so a response shown but not taken at the first edge is
lost. ``rst_n`` at 0 also clears the configuration registers to their reset
values.

After ``rst_n`` returns to 1, the block writes every TLB set invalid, which
takes 256 cycles. ``req_ready``, ``fill_ready`` and ``walk_enable`` then rise
together, at most 270 cycles after the first edge that samples ``rst_n`` at 1.
A request offered in the first cycle in which ``req_ready`` is 1 is accepted
at that cycle's edge.

Invalidate
----------

An ``INVALIDATE`` write stops acceptance at the edge that takes it. The
block then finishes everything before it: every lookup accepted earlier is
answered, every group is freed, and every fill taken and its TLB write are
done. It then drops ``fill_ready`` and ``walk_enable``, sweeps the TLB in 256
cycles, queues the ``CONFIG`` response and accepts requests again. No lookup
accepted after the invalidate is answered from a translation filled before
it.

The ``CONFIG`` response of an invalidate leaves the response port only after
the response to every request accepted before the invalidate, whatever
``rsp_ready`` and ``AGE_LIMIT`` are. A requester that has taken the
acknowledge therefore receives no older translation afterwards.

A fill offered while the invalidate waits is taken as usual, and the sweep
starts only in a cycle with no fill in the fill register, so fills offered in
every cycle hold it off. Since the walker
drops walks while ``walk_enable`` is 0 and every group is already free, no
walk is outstanding across the sweep.

Where requests and fills meet
-----------------------------

The table gives the outcome seen at the ports wherever two requests, or a
request and a fill, meet on one page, group, pending entry, TLB set or SRAM
word. Page means page and ASID together.

.. list-table::
   :header-rows: 1

   * - case
     - outcome at the ports
   * - two lookups of one page miss close together
     - one walk; both are answered after the fill with its translation; their
       order is free
   * - a lookup of a page whose group waits for its walk or fill
     - no new walk; answered after the fill with the group
   * - a lookup of a page whose fill was taken but whose TLB write has not
       yet been done
     - answered ``HIT`` or ``FILLED`` (``FAULT`` for a faulting fill), with
       the fill's translation; which one is free
   * - a lookup and a fill meet on one group in one cycle
     - the lookup joins the group first and is answered with it
   * - a lookup of a page after its group was freed
     - ``HIT`` if the entry is still in the TLB, else a new walk
   * - a faulting fill
     - every request of the group is answered ``FAULT``; later lookups of
       the page get ``FAULT`` while the group exists and start a new walk
       once it is freed
   * - a fill with no walking group of its page, or a second fill for a
       filled group
     - taken, dropped, ``FILL_ERRORS`` counts it
   * - fills for two groups
     - each group is answered with its own fill; groups are drained in the
       order their fills were taken, so with only miss responses waiting and
       ``rsp_ready`` at 1, a group's responses all leave before those of a
       group filled later. Drained responses keep this order whatever
       ``rsp_ready`` does.
   * - lookups of different pages in one TLB set
     - each is answered with its own page's translation; refills may replace
       each other (an invalid way is used first, else a round-robin way), and
       a replaced page walks again when next looked up
   * - lookups whose group-table bank is full
     - the oldest waits for the next entry of that bank to free, while
       misses to other banks go on; none is lost and none waits without
       bound
   * - a pending entry or link word freed and reused
     - not visible at the ports
   * - an invalidate with walks or fills outstanding
     - as under Invalidate
   * - a configuration packet and lookups
     - taken in request order at the lookup stage; the order of their
       responses is free

The group-table bank of a page is the XOR of its 18 two-bit slices,
``page[1:0] ^ page[3:2] ^ ... ^ page[35:34]``. The TLB set of a lookup is
``page[7:0] ^ ASID[7:0]``. Both matter only for tests that aim at one bank or
one set.

Capacities
----------

.. list-table::
   :header-rows: 1

   * - resource
     - size
   * - TLB
     - 1,024 entries, 256 sets of 4 ways
   * - page groups
     - ``GROUPS`` (32), in four banks of ``GROUPS``/4
   * - pending requests
     - 256
   * - misses queued ahead of the group table
     - 15
   * - walk credits held
     - 15
   * - hit response queue
     - 8

Lookups that miss and wait for a walk hold a pending entry each, and further
misses wait in the miss queue once every entry is taken. While the walker
returns no fill, the block therefore takes 271 such lookups (256 pending and
15 queued) before ``req_ready`` stays 0. With more pages than groups, fewer
are taken, and how many is free.
