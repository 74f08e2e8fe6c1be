Runs 49 to 51: layouts of the late-work fix
===========================================

Review row 30 stops a replay that is not late while work is late, so that a
chain of replays issued on the late channel's takes can no longer keep late
work from the side register. Runs 49 to 51 are ``make finish THREADS=6`` (51
at four threads) of that change in a worktree of its own, each from a fresh
synthesis, on the pins, outline and macro placement of release 1.0. They were
judged at global route, as the layouts of release 1.2 were (record 015).

Run 49 is commit c3c632b, which puts ``work_late`` into ``replay_ready``.
Synthesis already read -97.3 ps with ideal clocks, against -79.7 for release
1.2, and the layout came to -53.5 ps at global route and -27.0 after the
ECO. Its worst end was the table-full event counter, whose sum register the
placer had put 230 um from the count, next to the source of the event, with
a ripple of 16 gates of the 32-bit add behind it::

    u_core_registers.u_table_full.sum$_SDFF_PP0_/QN  ->  count[2]$_SDFF_PP0_/D   -27.0
    banks[3].u_bank.u_shadow/entry_miss[0]$_DFFE_PP_/QN  ->  need_cycle$_SDFF_PP0_/D   -18.5

Run 50 kept the throttle on the old replay term and added the carry select of
row 31 to the event counters, in the working tree of c3c632b (not
committed). Synthesis read -88.8 ps, all of it on one bank's write buffer
rows behind the operation select, and global route -101.5 ps on bank 5's
buffer row 3, from ``late_ready[5]`` through ``side_credit`` and 20 levels
of the select. It was stopped in the finish step.

Run 51 is commit b7f9fd8, where hold and late work reach the replay select
through one register, ``replay_held``, so the select keeps its depth of
release 1.2, with the carry select of row 31. Synthesis read -44.3 ps, the
least of the four netlists. The worst ends at global route are L2 port
output slice 5, read stream 0's open-tile count and the retry controller's
held CRC, each launched in a bank or a queue whose clock arrives 50 to 65 ps
after that of the capture register::

    banks[1].u_bank.u_primary/l2_pending_entry[1]  ->  u_l2_port.out_slice[5].bits[23]   -19.8
    fabric_read0_valid (in)  ->  u_read_stream0.g_open.open_tiles[0]   -14.7
    u_verify_queue0.head[1]  ->  u_retry_controller.held_crc[18]   -12.6

=========================== ========== ========== ========== ==========
Figure (flow's timer)       Run 46     Run 49     Run 50     Run 51
                            (1.2)      c3c632b    (tree)     b7f9fd8
=========================== ========== ========== ========== ==========
Synthesis, ideal clocks     -79.7      -97.3      -88.8      -44.3
Setup after placement       -15.3      -106.9     -88.5      -18.1
Setup at global route       -1.4       -53.5      -101.5     -19.8
TNS at global route (ns)    -0.003     -2.734     -44.68     -0.196
Setup after the ECO         +5.7       -27.0      -59.2      +8.2
Hold after the ECO          +7.6       +8.1       +8.1       +7.8
Overflow, last global route 46 tracks  16 tracks  n/a        50 tracks
Routed cells                146,692    148,110    149,453    144,202
Synthesized cells           123,374    123,181    123,179    123,639
=========================== ========== ========== ========== ==========

Run 51 routed with no marker in the router's own check. It rests on the ECO
more than run 46 did (-19.8 at global route against -1.4), and the ends it
repaired lie where bank clocks arrive late against the periphery. Whether
run 46 has the same skew on those paths was not read, and the clock tree's
aim between the banks and the stream, L2 and retry registers is the next
cause to take up.
Nothing of run 51 went through sign-off, and its timing, equivalence, DRC,
LVS and abstract are not judged here.
