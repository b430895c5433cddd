===========================================
Release 1.0 layouts timed at 1.111 ns
===========================================

Before any change for the 900 MHz grade, the release 1.0 layouts (a rebuild
of tag ``v1.0`` with ``make handoff PNR_THREADS=8``, whose engine came out
at +40.1 ps in the flow's final report, as in the release) were timed
against the grade's functional constraints (``constraints/*_func_900.sdc``,
clk_core at 1,111 ps, everything else as at 800 MHz).

The sign-off command's slack check (``signoff run signoff/engine_900.toml
--only slack,clocks`` and ``signoff/cluster_900.toml --only slack`` on that
build) gave these lines::

  fail setup/func/SS: -0.084124 ns (at least 0), u_decomp.slot_length[0][3]$_DFF_P_/QN to u_decomp.addr_root[1][9]$_SDFF_PP0_/D; 728 of 15436 endpoints miss, by 32.76 ns in all
  fail setup/func/SS: -0.068157 ns (at least 0), scan_in[8] to u_engine2/scan_in[0]; 24 of 20026 endpoints miss, by 0.4121 ns in all
  fail output_setup/func/SS: -0.041969 ns (at least 0), u_engine2/scan_out[0] to scan_out[8]; 2 of 203 endpoints miss, by 0.06413 ns in all
  fail min_period/func/SS: -0.098938 ns (at least 0), u_engine0/clk_core; 4 of 4 endpoints miss, by 0.3958 ns in all

Hold at FF was unchanged (+10.6 ps engine, +12.2 ps cluster), since the
period does not enter it. The cluster's min_period item is the engine's own
timing view, which carries the engine's worst internal path at 800 MHz.

Path classes
============

``make path-classes-engine`` and ``path-classes-cluster`` (flow/path_paths.tcl
and scripts/path_classes.py) took the worst setup path to every endpoint
within 400 ps of failing and the worst path through each macro column's read
data, on the sign-off run's SS parasitics. Depth counts the cells along the
path with the launching register, and the Vt columns count those cells.

Engine (748 endpoints below zero by this report, 728 by the sign-off
command's)::

  class                               worst ps   < 0 depth  LVT  RVT SLVT  worst path
  decompressor address and slot          -89.6   251    38   14    4   20  u_decomp.slot_length[0][3] -> u_decomp.addr_root[1][9]
  decompressor parser                    -84.1   364    39    5    0   34  u_decomp.u_queue.head_lane[4] -> u_decomp.u_queue.count[7]
  select                                 -59.8    55    26    9   11    6  u_fetch.fetch_extend_start[4] -> u_select.length[7]
  packer                                 -56.2    46    32   17    0   15  u_select.select_literal_count[0] -> u_packer.room
  fetch address                          -44.6    28    16    4   12    0  u_fetch.request_position[2][4] -> g_cwin_bank[3] raddr_in[0]
  bucket and fetch                       -38.4     4    16    4   12    0  u_fetch.request_position[2][4] -> g_cwin_bank[3] ren_in
  candidate from the window macros       -20.2     -    23   10    9    3  g_cwin_bank[3] rdata_out[18] -> u_select.length[7]
  bucket read                             44.7     -    16    2   13    0  g_hash_bank[0] rdata_out[4] -> u_fetch.request_conflict[4]
  decompressor word queue                101.3     0    16    7    9    0  u_decomp.u_words.read_index[1] -> u_decomp.u_refbuf.ref_ready
  decompressor window read               341.1     -     8    0    7    0  g_dwin_bank[3] rdata_out[56] -> u_decomp.history[1][56]

The "parser" class is the token queue's head (``u_queue.head_lane``,
``head_row``) through the parse of the head token into the queue's count,
the literal store and the slot registers. Its worst path is 39 cells deep
with 34 of them SLVT already, so Vt alone cannot give it 84 ps. The address
and slot class runs from the slot registers through the copy length and
distance arithmetic into ``addr_root`` and ``addr_byte``, 38 cells with 20
SLVT. The window macros' read paths, which the plan's budget named as the
longest, come out only 20 ps short, because the register files are clocked
about 70 ps ahead of their flops at SS.

Cluster (30 endpoints below zero)::

  class                               worst ps   < 0 depth  LVT  RVT SLVT  worst path
  engine boundary                        -87.9     9     8    4    2    0  u_engine2/scan_out[0] -> scan_out[8]
  AXI input                              -49.5    17     7    2    4    1  s_axis_tvalid -> u_csr.inject_passes[0]
  verdict queues and staging rings       -32.0     3    21    2   19    0  g_verdict[1].u_verdict.queue_free[0] -> u_stage.g_ring[1].bulk[8]
  page buffers                            -8.1     1    23    2   21    0  g_pagebuf[1].u_pagebuf.ref_s2_valid -> g_verdict[1].u_verdict.queue_free[2]
  emitter                                 55.6     0    18    2   13    3  u_emit.engine[0] -> u_stage.free_pointer[3][7]
  other                                  102.7     0     7    4    2    0  u_axis_in.g_slot[0].data[0] -> scan_out[16]
  AXI output                             132.2     0     5    0    4    0  u_axis_in.ready_q -> s_axis_tready
  page buffer read                       157.5     -    15    0   14    0  g_pagebuf[0] g_buf[1] rd_out[75] -> u_emit.g_entry[0].data[75]
  staging buffer read                    261.8     -    12    0   11    0  u_stage.g_ram[1] rd_out[121] -> u_emit.g_entry[3].data[121]
  spine                                  309.3     0    13    0   13    0  u_distrib.target_buffer -> u_axis_in.pad_active

The boundary class is led by the scan chains of engines 2 and 3 in the
functional mode: the cluster passes their scan pins straight from the north edge to the
engines in the south corners, about 250 um of wire within the 167 ps that
the 500 ps port budget and the engine's 667 ps share leave at 1.111 ns. No
functional boundary path misses. The AXI input class is the injection take
and the slot controls, which read ``s_axis_tvalid`` and ``s_axis_tlast``
through six or seven cells within the 521 ps that the 550 ps input delay
leaves. The cluster uses SLVT on 0.3% of its instances.

Not timed here: the FF and TT corners at 1.111 ns (hold does not depend on
the period), and the shift mode, which is unchanged.
