Upstream pipeline
=================

Upstream frames are written into pages of the upstream buffer as they arrive, linked behind their login's earlier frames at EOF, and taken from the head of a login's queue when the scheduler picks that login for its uplink. The per-login queue heads and tails sit in the queue table (``sram_256x32``), and everything else that the enqueue and dequeue paths share sits in flops. This page gives the pipelines cycle by cycle, with every hazard between them and how it is resolved, so that the design can be modelled from it. Cycle numbers are core cycles. "At the end of cycle c" means the flop takes its value at the edge that ends c, so the new value is seen from cycle c+1.

Storage
-------

.. list-table::
   :header-rows: 1

   * - State
     - Where
     - Contents
   * - queue table, entry L
     - ``sram_256x32`` in ``queue_manager``
     - ``[6:0]`` head (first page of the login's oldest frame), ``[13:7]`` tail (first page of its newest frame), other bits 0. Port 0 writes, port 1 reads. Meaningful only while ``nonempty[L]`` is set.
   * - ``nonempty[255:0]``
     - flops, ``queue_manager``
     - the login has at least one queued frame
   * - ``page_next[127:0][6:0]``
     - flops, ``queue_manager``
     - next page of the free list, and so also the next page within a frame (see Free list)
   * - ``frame_info[127:0]``
     - flops, ``queue_manager``
     - for the first page of each queued frame: last bus word in its last page (3 bits), ``half`` (1), page count (6), share uplink (1). The last page itself is not kept, because the egress finds it by counting pages along the links.
   * - ``frame_next[127:0][6:0]``
     - flops, ``queue_manager``
     - for the first page of each queued frame that has a successor: first page of the next frame of the same login
   * - ``free_head``, ``free_tail``
     - flops, ``queue_manager``
     - ends of the free list
   * - ``used[1:0][5:0]``, ``room[1:0]``
     - flops, ``queue_manager``
     - pages held against each uplink's share, and ``used <= 26``
   * - ``reserve_active``, ``reserve_uplink``
     - flops, ``queue_manager``
     - the frame being written holds a reservation, and on which uplink
   * - ``held``, ``drained``, ``written`` (256 each)
     - flops, ``remap_controller``
     - remap state of each login
   * - ``outstanding[1:0][7:0]``, ``remaining[1:0][7:0]``
     - flops, ``remap_controller``
     - frames taken for each uplink and not yet complete, and how many of them the pending drains still wait for
   * - ``busy[1:0]``, ``pending[1:0]``, ``pending_login[1:0]``, ``last[1:0]``
     - flops, ``up_scheduler``
     - the uplink's egress has a frame, a dequeue is committed but not yet through the queue table, its login, and the round-robin position

A page is 8 bus words, so word ``w`` of page ``p`` is at upstream buffer address ``{p, w}`` (10 bits). Bit 9 of the address selects the macro pair. A maximum frame (269 bus words) takes 34 pages.

Free list
---------

The free pages form one list through ``page_next``, from ``free_head`` to ``free_tail``. After reset ``page_next[i] = i + 1``, ``free_head = 0`` and ``free_tail = 127``. Only ``up_ingress`` takes pages, and a take (``page_request``) hands out ``free_head`` and loads ``free_head <= page_next[free_head]`` in the same cycle. A returned chain of pages (first to last, already linked) is appended at the tail with ``page_next[free_tail] <= first`` and ``free_tail <= last``. One chain is appended in a cycle.

Because pages leave only from the head and come back only at the tail, the pages that the ingress takes one after another are already linked in the order taken. A frame's pages therefore need no link writes. The egress follows ``page_next`` from the frame's first page to its last, and ``page_next`` has one writer (the append). This holds as long as ``free_tail`` is never handed out, and the shares below keep at least 7 pages free at all times.

Page shares
-----------

Each uplink's share is 60 pages. ``used[u]`` counts the pages of the queued frames and the frames in an egress that are counted against uplink u, until their pages are returned, plus the 34-page reservation of the frame being written. The pages that a frame takes while it is written stay within its reservation.

.. list-table::
   :header-rows: 1

   * - Event (in cycle c, applied at the end of c)
     - ``used`` change
   * - ``frame_start`` with ``frame_start_uplink`` = u
     - ``used[u] += 34``, ``reserve_active <= 1``, ``reserve_uplink <= u``
   * - ``enqueue`` (reservation on u)
     - ``used[u] += enqueue_pages - 34``, ``reserve_active <= 0``
   * - ``discard`` with ``reserve_active`` (reservation on u)
     - ``used[u] -= 34``, ``reserve_active <= 0``
   * - egress page return accepted (share uplink s)
     - ``used[s] -= 1``

All four may fall in one cycle, and the changes add. ``room[u] <= (used'[u] <= 26)`` is registered from the new value, so ``room`` shows an event in the cycle after its pulse, and ``srv_in_port_ready`` one cycle later. ``up_ingress`` raises ``frame_start`` only while ``room[u]`` is set, which bounds ``used[u]`` by 60. Frames on ``srv_in`` are at least 5 bus words apart at their login check, so ``room`` always reflects the previous frame's reservation. The share uplink of a frame is the uplink that its login's entry named at the login check, and the frame's pages return to that share even when the login has moved to the other uplink since.

The pages taken at any time are at most ``used[0] + used[1]`` plus the one page that the ingress takes ahead of a login check (see Ingress), so at most 121, and at least 7 pages stay free.

``srv_in_port_ready[p]`` is registered as ``queue_ready & AND over u of (~port_uplink_used[2p + u] | admit[u])``, where ``admit[u]`` is ``room[u]`` unless a frame is waiting for its reservation. From the cycle after its SOF is taken in stage A until its login check (``frame_waiting``, with ``in_frame`` set and neither ``reserved`` nor ``login_failed``), a frame clears ``admit`` of every uplink that a login of its port names. In the cycle of ``frame_start`` it clears ``admit`` of its share uplink, and from the next cycle ``room`` holds its reservation. A 5-word frame whose SOF is accepted in cycle c is in stage A in c+1 and clears the bits from c+3, before the port block can start the next frame in c+5.

Ingress
-------

``up_ingress`` takes ``srv_in`` through a two-entry skid register, so ``srv_in_ready`` is a flop. Every word leaves the skid into stage A, and everything else happens in stage A or in registers beside it.

.. list-table::
   :header-rows: 1

   * - Cycle (word 0 in A at t0)
     - Action
   * - t0 (SOF)
     - The frame's first page is the page that the ingress kept from a discarded one-page frame, or else it takes ``free_head``. Word 0 is written.
   * - t1 >= t0 + 1 (word 1)
     - ``S_ID[7:0]`` (bits ``[39:32]``) is registered as the login.
   * - t1 + 1
     - ``login_valid``, ``login_port`` and ``login_uplink`` of that login are registered.
   * - t1 + 2
     - Decision. If the entry is valid and names the frame's port: when ``room[u]`` is set, ``frame_start`` is registered (seen at t1 + 3); otherwise stage A stalls here until ``room[u]`` is set. If the login check fails, the frame is dropped from here on.
   * - every 8th word
     - a new page is taken as the word is written
   * - EOF, e
     - CRC and length are settled in A, and ``enqueue`` or ``discard`` is registered (seen at e + 1).

No decision is made while A holds a SOF or EOF word (a short frame can end with its check still pending, and then it gets no decision), so A stalls only on a word in the middle of a frame. The RTL uses this to keep ``room`` off the page choice at a frame's start and end: the kept page, the spare page and the page count at EOF are formed from stage A and the frame state alone, and only the page of a middle word waits for the stall.

Writes go from stage A through one register to port 0 of the upstream buffer. A frame is written only while it is open and has not failed, and a page is taken only when a word is written into it. A frame that fails before its pages reach two keeps its single page for the next frame instead of returning it, and that is correct because nothing has been taken from the free list since, so ``page_next`` of the kept page is still ``free_head``. A frame with two or more pages returns all of them with ``discard``, and ``discard`` with ``discard_pages`` of 0 only ends a reservation. So a returned chain from the ingress is at least 9 cycles after the previous one, and ``discard`` pulses that return pages are never adjacent.

The CRC is checked with a lookahead of one word. For each word other than the EOF word the ingress registers the CRC after the whole word and after its high half only, with its low half. At EOF the received CRC word is the low half of the previous word (EOF word with ``half``) or the high half of the EOF word (without ``half``), and it must equal the one's complement of the matching register. A frame that ends is counted once, in this order: format error (length, or a SOF in an open frame), login error, CRC error, or accepted (``UP_FRAMES``).

The end of a frame (``enqueue`` or ``discard``) is always registered before the next frame's ``frame_start``, which comes at least 3 cycles after that frame's SOF.

Queue table pipeline
--------------------

``queue_manager`` runs one read-modify-write pipeline on the queue table, shared by enqueues and dequeues, and can start one operation in each cycle.

Inputs are registered first. An ``enqueue`` seen in cycle x sets ``enqueue_waiting`` and its fields at the end of x, and ``frame_info[enqueue_first_page]`` is written at the end of x. A ``dequeue_request[u]`` seen in cycle d sets ``dequeue_waiting[u]`` and its login at the end of d. Each source has one register, which is enough because enqueues are at least 5 cycles apart and each uplink has at most one dequeue committed at a time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Work and writes
   * - Q0 (t)
     - registered requests, logins in Q1 to Q3
     - Issue one operation on login L: the enqueue if ``enqueue_waiting`` and L is not in Q1, Q2 or Q3, otherwise a pending dequeue whose login is not in Q1 to Q3 (uplinks taken in turn). Drive ``enable1``, ``address1 = L``. Clear the source register at the end of t.
   * - Q1 (t+1)
     - ``nonempty[L]``
     - The macro reads. ``nonempty[L]`` is registered.
   * - Q2 (t+2)
     - ``rdata1`` = {tail, head}; for a dequeue ``frame_info[head]`` and ``frame_next[head]``
     - Enqueue of frame F: if the queue was non-empty, new entry {F, head} and link ``frame_next[tail] = F``; else new entry {F, F}. Dequeue: the frame is ``head``; if ``head == tail`` the queue becomes empty, else new entry {tail, ``frame_next[head]``}. Results are registered.
   * - Q3 (t+3)
     -
     - Port 0 writes the new entry (no write when a dequeue empties the queue). ``nonempty[L]`` and the ``frame_next`` link are written at the end of t+3. For a dequeue, ``dequeue_valid[u]`` is high in t+3 with the frame's first page and ``frame_info``.

A write in cycle t+3 reaches the macro before a read issued in t+4, so the next operation on L, issued at t+4 at the earliest, reads the new entry. The earliest timing of a dequeue is commit d, Q0 at d+1, ``dequeue_valid`` at d+4.

Scheduler
---------

``up_scheduler`` runs one pass at a time. A pass serves one uplink, and the uplinks take turns among those that are candidates (``uplink_up[u] & credit_available[u] & ~busy[u]``).

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - SC0 (p)
     - Choose uplink u, the other one than in the previous pass when both are candidates.
   * - SC1 (p+1)
     - Register ``s = last[u] + 1``.
   * - SC2 (p+2)
     - Register the OR of each group of 16 of ``e[i] = nonempty[i] & ~held[i] & (login_uplink[i] == u)`` and whether the group of ``s`` has a set bit at or above ``s[3:0]``. ``e`` is not registered, and SC2 and SC4 read it from the current flops.
   * - SC3 (p+3)
     - Register the group: the first group after ``s[7:4]`` with a bit set, starting with ``s``'s own group above ``s[3:0]``, and wrapping to the lowest group.
   * - SC4 (p+4)
     - Register the login: the first set bit of that group (above ``s[3:0]`` when it is ``s``'s group reached without wrapping).
   * - SC5 (p+5)
     - Check login L again with current flops: ``~held[L]``, ``nonempty[L]``, ``login_uplink[L] == u``, ``uplink_up[u]``, ``credit_available[u]``, and not (``pending[1-u]`` with ``pending_login[1-u] == L``). If it passes, register the commit.
   * - commit (d = p+6)
     - ``dequeue_request[u]``, ``dequeue_login = L``, ``credit_take[u]``, ``forward_lookup`` and ``forward_lookup_login = L`` are high for this one cycle. ``busy[u]`` and ``pending[u]`` take effect at the end of p+5, so they are seen from d. ``pending_login[u] = L`` and ``last[u] = L`` are loaded from ``dequeue_login`` at the end of d, which keeps the 256-bit check off their load path. They are read first by the next pass's SC1 (d+1) and SC5 (d+5), so the later load makes no difference.
   * - d+2
     - ``entry_valid[u]``: ``forward_lookup_entry`` belongs to uplink u's egress.

The next pass starts at SC0 in cycle d (or p+6 when no login was found or the check failed). ``pending[u]`` clears at the end of the cycle with ``dequeue_valid[u]``, and ``busy[u]`` at the end of the cycle with ``egress_done[u]``.

Egress
------

Each ``up_egress`` handles one frame at a time.

1. The commit (``dequeue_request[u]``) makes it wait for the entry, and at ``entry_valid`` it registers the forward entry.
2. At ``dequeue_valid`` it registers the frame's first page and ``frame_info``. If the entry is invalid or names the other uplink, the frame is discarded. The egress waits until the frame is its uplink's only outstanding frame (``outstanding_one``, that is ``outstanding[u] == 1``), then pulses ``credit_return`` and a login error and returns the pages.
3. Otherwise it reads the frame's words in order through the upstream buffer's read port, following ``page_next`` from page to page, and keeps at most 4 words read ahead of the split stage. Each bus word gives two transmission words (one for the EOF word with ``half``). The SOF and EOF words keep their value and get ``k = 4'b1000``. Header word 1 gets the entry's FCID in ``[23:0]``. The CRC register starts at all ones on the SOF, takes every word from header word 0 to the last payload word after the rewrite, and its one's complement replaces the received CRC word.
4. Words are written to the transmit FIFO while ``tx_ready``. ``tx_valid`` is forced low while ``uplink_up`` is low.
5. Each page goes back to the free list and to its share as soon as the read of its last word is granted, one page at a time (``page_return_page``). The frame's last page is the one read when the page count is down to one. The return is held until ``page_return_accept``, and the read that would end the next page waits while it is held. So a second maximum frame of the same uplink can be written while the first is still being sent. After the EOF word is taken and the last return is accepted, ``egress_done`` pulses.

On ``transmit_flushed`` the egress abandons its frame in any state after step 1, and also a frame whose ``dequeue_valid`` comes later: it writes no more words, pulses neither ``credit_return`` nor a counter, and returns the pages that it has not yet returned, one a cycle at most, walking the links from the page being read (a page goes back only after its link has been taken). A discarded frame returns its whole chain the same way. The remap controller writes an abandoned frame off with the others.

The upstream buffer's read port serves one egress in each cycle, round robin when both ask. A page is returned only after every read of it has been granted. Its link has already been taken into the egress's read address by then, so the appends that follow may overwrite it. A returned page joins the free list at its tail, behind at least 6 free pages, so it is written again many cycles after its last read.

Remap controller
----------------

All of the following is computed in cycle c from the flops and the input pulses of cycle c, and takes effect at the end of c.

Hold requests:

- ``hold_set[i] = (remap_request & remap_login == i) | OR over u of (uplink_down[u] & login_valid[i] & login_uplink[i] == u)``
- ``new_hold = OR over i of (hold_set[i] & (~held[i] | release[i]))``

Frame accounting for each uplink u, with ``done[u] = frame_sent[u] + credit_return[u]`` (0 to 2):

- ``outstanding[u] <= transmit_flushed[u] ? 0 : outstanding[u] + credit_take[u] - done[u]``, and ``outstanding_one[u] <= (outstanding'[u] == 1)``
- ``remaining[u] <= transmit_flushed[u] ? 0 : snapshot ? outstanding'[u] : max(remaining[u] - done[u], 0)``, where ``outstanding'`` is the new value above
- ``snapshot <= new_hold``
- ``frames_lost_add <=`` the sum over flushed uplinks of ``outstanding[u] - done[u]``

Drain and release:

- ``drain_now = drain_pending & ~snapshot & remaining[0] == 0 & remaining[1] == 0``
- ``drain_pending <= new_hold | (drain_pending & ~drain_now)``, ``drain_event <= drain_now``
- ``release[i] = release_check & held[i] & drained[i] & written[i] & ~write_busy``
- ``held[i] <= hold_set[i] | (held[i] & ~release[i])``
- ``drained[i] <= ~release[i] & (drained[i] | (drain_now & held[i]))``
- ``written[i] <= ~release[i] & (written[i] | (mark & mark_login == i & held[i]))``
- ``changed <= drain_now | mark``, ``release_check <= changed | (release_check & write_busy)``

The drain is kept per uplink rather than per login. A hold in cycle c takes, one cycle later, the number of frames still outstanding on each uplink, and every held login is drained when both counts of remaining frames reach zero. This needs the frames of one uplink to complete in the order in which they were taken. The egress finishes them in that order and the transmit FIFO sends them in that order, but a frame discarded at the egress would complete while older frames are still in the FIFO, and the drain of a held login could then end with one of its frames still in the FIFO. The pipeline model found this case, so the egress holds ``credit_return`` of a discarded frame until that frame is the only one outstanding on its uplink. The uplink is idle meanwhile, which costs little because such a discard only follows a forward write that made the entry invalid. A login held while an earlier drain is pending waits with it, so drains complete in batches, and a login held in cycle c while nothing is outstanding is drained at the end of c+2.

Forward write decision, for the ``forward_write`` pulse of one table write in cycle c:

- ``held_now = held[L] | hold_set[L]``
- ``refused = ~held_now & old[31] & (~entry[31] | entry[30] != old[30])``, where ``old`` is the entry that ``core_regs`` read from the table before the write
- ``hold_set[L]`` here is formed from ``old`` rather than from the shadow vectors, which hold the same values at that time because the previous write has completed, and this saves two 256-input selections
- at the end of c: ``forward_write_done <= ~refused``, ``forward_write_refused <= refused``, ``mark <= ~refused & held_now``, ``mark_login <= L``
- ``write_busy = forward_write | mark``

Only a login whose old entry is valid can have frames in flight on an uplink, so only such a login is kept on its uplink. A write that would make it invalid is refused too, because the login could otherwise move to the other uplink in two writes through the invalid entry, and its next frame could then leave ahead of a frame still in the old uplink's FIFO. A login whose entry is invalid, after the table clear for example, can be set up on either uplink without a hold.

So an accepted write to a held login in cycle c sets ``written`` at the end of c+1, ``release_check`` is high in c+3 at the earliest, and ``held`` falls at the end of c+3. ``core_regs`` updates its shadow at the end of c+2 and writes the table in c+2 (c+3 if it meets a lookup), so the first dequeue after the release, checked at SC5 in c+4 or later, sees the new entry in both.

Hazards and their resolution
----------------------------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Resolution
   * - Enqueue and dequeue of one login both read, modify and write its queue entry, ``nonempty`` and ``frame_next``.
     - Q0 issues no operation on a login that is in Q1, Q2 or Q3. The later operation reads the entry written by the earlier one, and the queue table never sees a read and a write of one address in one cycle. The enqueue waits at most 3 cycles.
   * - Enqueue of F2 meets a committed dequeue of a login that holds only F1.
     - Either order gives the queue {F2}. Enqueue first: the entry becomes {F2, F1} with ``frame_next[F1] = F2``, and the dequeue takes F1 and leaves {F2, F2}. Dequeue first: F1 is taken, the queue is empty, and the enqueue writes {F2, F2}.
   * - A pass picks its group from ``e`` at SC2 and its login at SC4, so the pick can be up to 3 cycles old at SC5, and the group may have lost its set bits by SC4.
     - A group with no set bit at SC4 ends the pass without a pick. SC5 checks ``held``, ``nonempty``, ``login_uplink``, ``uplink_up`` and ``credit_available`` of the picked login again.
   * - The other uplink has committed a dequeue of the same login that has not yet cleared ``nonempty``.
     - SC5 rejects a login equal to ``pending_login`` of the other uplink.
   * - A hold in cycle c and the SC5 check in c: the check reads ``held`` before the hold, so a dequeue of that login can still commit in c+1.
     - The remap controller takes its snapshot of ``outstanding`` in c+1, including that cycle's ``credit_take``, so the frame is part of the drain. SC5 checks in c+1 and later see ``held``.
   * - Uplink down and a commit for that uplink in the next cycle.
     - The frame is outstanding and written off by ``transmit_flushed``, which comes later. The egress writes nothing while the uplink is down and abandons the frame at the flush.
   * - Release and the next dequeue's forward lookup.
     - Release comes at least two cycles after ``forward_write_done``, so the table and the shadow hold the new entry before SC5 can pass.
   * - Release of a login and a forward write to it in flight.
     - Release waits while a decision is in progress (``write_busy``), so an accepted write is always marked on a held login and is in the table before the release.
   * - A hold and the release of the same login in one cycle.
     - The hold wins: the login stays held with ``drained`` and ``written`` cleared, and a new drain starts.
   * - ``frame_sent`` or ``credit_return`` in the cycle of ``transmit_flushed``.
     - They count as done, not lost.
   * - A frame discarded at the egress would complete ahead of older frames in the transmit FIFO.
     - The egress holds the discard's ``credit_return`` until the frame is its uplink's only outstanding one (see Remap controller).
   * - Page returns from the ingress and both egresses in one cycle.
     - One append in a cycle: ``discard`` first, then the egresses in turn. An egress holds its return until ``page_return_accept`` and does not end another page's reads meanwhile.
   * - Two writers of the flop tables.
     - There are none: ``page_next`` is written only by the append, ``frame_info`` only by the enqueue input, ``frame_next`` and ``nonempty`` only by Q3.

Requests that meet
------------------

The outcomes that the interface states come out of the pipeline as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - How the pipeline gives the outcome
   * - Forward write and the egress lookup of the same login
     - ``core_regs`` serves the lookup first and writes a cycle later. The lookup is at the commit, and a login that is not held keeps its uplink because the write is refused otherwise.
   * - Enqueue and dequeue of one login in one cycle
     - Both are registered, and Q0 issues the enqueue first. Both take effect as in the second hazard.
   * - ``REMAP`` and a dequeue of that login in one cycle
     - The dequeue commits with the old entry and is counted by the snapshot.
   * - Uplink down and a forward write to one of its logins
     - ``held_now`` includes ``hold_set``, so the write is accepted and marks ``written``.
   * - Uplink down and a dequeue for it
     - The frame is outstanding and is written off at ``transmit_flushed``.
   * - Logins ready for one uplink
     - Round robin from ``last[u] + 1``.

Unit signals
------------

These signals join the upstream units in addition to those of the unit interfaces. A suffix 0 or 1 names the egress.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``share_room[1:0]``
     - queue to ingress
     - ``room`` of each uplink
   * - ``page_request``, ``page_number[6:0]``
     - both
     - ``page_number`` is ``free_head``, and ``page_request`` takes it in the same cycle. No grant is needed, because at least 7 pages are always free.
   * - ``discard_pages[5:0]``
     - ingress to queue
     - pages returned with ``discard``, 0 when the ingress keeps the page
   * - ``dequeue_request[1:0]``, ``dequeue_login[7:0]``
     - scheduler to queue and egress
     - the commit, one cycle long
   * - ``dequeue_valid[1:0]``, ``dequeue_first_page[6:0]``, ``dequeue_last_word[2:0]``, ``dequeue_half``, ``dequeue_pages[5:0]``, ``dequeue_share_uplink``
     - queue to egress and scheduler
     - the dequeued frame, in Q3
   * - ``entry_valid[1:0]``
     - scheduler to egress
     - ``forward_lookup_entry`` belongs to this egress
   * - ``link_pageN[6:0]``, ``link_nextN[6:0]``
     - both
     - ``link_next`` is ``page_next`` of the ``link_page`` of the previous cycle
   * - ``page_return[1:0]``, ``page_return_pageN[6:0]``, ``page_return_uplink[1:0]``, ``page_return_accept[1:0]``
     - both
     - one page goes back to the free list and to the share of ``page_return_uplink``
   * - ``egress_done[1:0]``
     - egress to scheduler
     - the egress is free again
   * - ``outstanding_one[1:0]``
     - remap to egress
     - ``outstanding[u] == 1``, the condition for a discard's ``credit_return``
   * - ``read_request[1:0]``, ``read_address0[9:0]``, ``read_address1[9:0]``, ``read_grant[1:0]``, ``read_data[63:0]``
     - egress and buffer
     - a granted read returns its word two cycles later
   * - ``write_enable``, ``write_address[9:0]``, ``write_data[63:0]``
     - ingress to buffer
     - one bus word written
   * - ``count_up_login``
     - ingress and each egress to ``core_regs``
     - one login error each, added into ``UP_LOGIN_ERRORS`` (``count_up_login[2:0]``)

What the neighbours must do
---------------------------

``uplink_port`` keeps ``uplink_up[u]`` low from ``uplink_down[u]`` until after ``transmit_flushed[u]``, delivers every ``frame_sent[u]`` for an EOF given to the PCS before ``transmit_flushed[u]``, and pulses ``transmit_flushed[u]`` at least two cycles after ``uplink_up[u]`` falls. ``core_regs`` pulses ``forward_write`` once for each table write and updates the table and the shadow within two cycles of ``forward_write_done``.
