Top sign-off
============

The top's whole run was started on the routed top of run 007, with the lane
views and GDS of the lane's last run. It had not ended when this record was
written, and drc, lvs, slack and the later checks are not known yet. The
failures seen so far are these.

* ``design`` fails because the pending row about the top's missing flow
  settings no longer holds. The row is removed.
* ``structure`` finds five of the listed constant outputs (``apb_prdata``
  bits 24, 26, 27, 29 and 31) no longer constant. The ID reads zero in these
  bits, so whether another register now reads them needs its owner. The item
  is pending.
* ``crossings`` found the top's scan inputs going into the lanes' chains
  unlisted. They carry nothing while scan_en is low in functional use, and a
  ``[[crossing]]`` entry now says so. A run of ``--only crossings`` then
  passed that item.
* ``crossings`` also found ``u_apb.u_sender_rxclk.u_sync_handshake.sync_stage1[1]``
  feeding the lockup latch ``scan_lockup_0_1``, since it was the last pclk flop
  of chain 16. The stitch already kept a synchronizer's first stage off the end
  of a chain, and now keeps it off the end of every domain within a chain as
  well. A trial stitch of the placed top left no first stage ahead of a lockup
  latch, with all four chains complete. The top was not rebuilt with it.

=======================  ==============  ==================
Check                    Whole run       After the fixes
=======================  ==============  ==================
design (pending row)     fail            row removed
crossings, scan inputs   16 unlisted     passes
crossings, lockup        1 first stage   0 in a trial stitch
structure, allow list    5 unmatched     pending
=======================  ==============  ==================

Short excerpts are in ``008_top_signoff.excerpt.txt``.
