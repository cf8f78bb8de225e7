Sign-off timing and layout checks on the routed partition
=========================================================

Runs ``bank_timing_1`` and ``bank_layout_1``, commit ``e12324b``, on the
layout of ``route_1``: the sign-off command with ``--only timing`` and with
``--only placement,macros,grid,routing,antenna``. It extracts the parasitics
afresh and times each mode at each corner in its own session.

Every slack item passed, in both modes at SS, TT and FF::

  setup/func/SS   pass 0.015412 ns, u_fetch.read_word[75] to u_decoder.level[1][2][5]
  hold/func/FF    pass 0.006261 ns, u_drain_buffer.g_entry[0].stored[16] to u_drain_buffer.drain_out_word
  output_setup/func/SS  pass 0.081406 ns, u_drain_buffer.drain_out_word[10] to drain_out_word[10]
  clock_skew_ns=0.024  port_skew_ns=0.010  clock_slew_ps=28.3  clock_latency_ns=0.229

The worst setup path is the read-to-level path of the design review's finding
R2: from the read register after the 4:1 macro select into the decoder's level
register, with 15 ps to spare at SS.

The layout checks passed: placement 4 of 4 items, grid 7 of 7, macros 7 of 7
and routing 6 of 6 (no opens, shorts or router markers); ASAP7 has no antenna
rules.

One item failed::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 15 ports meet logic with no buffer or pad between:
        ring_in_data[0], ring_in_data[1], ring_in_data[2], ring_in_data[3], ring_in_data[4] and 10 more

The ring inputs enter the ring node's byte logic straight from the pins. The
fix is in the layout flow, a buffer at each such port before placement, and
stays open until the next routed partition.

Not run on this layout: the function, logic, power, IR and deck groups.
