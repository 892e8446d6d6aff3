Slice placement timing
======================

Level ``gsr_slice``, stage ``6_placed`` (runs S4 to S12 in the table). Timing is the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and placement parasitics, with the scan flops, the RTL's clock
gates, 5% OCV, 10% on the SRAMs and 27 ps of setup uncertainty, against 889 ps. Hold is not judged
before the clock tree. The RTL changed between most of these runs, as the RTL was still being
written; each run used the RTL as it stood at its synthesis.

Scan enable in the flow
-----------------------

The first placed report (S4) was led by the scan enable::

    u_write/pending_position[126]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  789.07 1338.33 -549.25 (VIOLATED)

The flow reads the functional constraints with ``scan_en`` and ``test_mode`` free, so that the
shift paths get hold repair, and the 300 ps input budget left the 4,587-pin enable tree no room.
Sign-off's functional mode holds both low, and its shift mode times them at 10 ns. The flow's
reading now gives paths from the two ports a multicycle of 11 (the shift period) for setup and
keeps their hold check; sign-off never reads that exception. ``repair_timing -setup`` was added
after the first legalisation (S5).

===== =============== ================ ===================== =======================================
run   WNS (ps)        TNS (ns)         setup endpoints       leading paths
===== =============== ================ ===================== =======================================
S4    -549            -1,518           not counted           scan enable (flow reading)
S5    -352            -718             not counted           release issue into the slot flags
S9    -162            -19.6            290                   context table into the tag ways' enable
S12   -121            -3.1             49                    ``ro_ready`` into the release engine
S13   -76             -3.5             152                   vertex key into the tag owner registers
===== =============== ================ ===================== =======================================

S13, the last run, is 8.5% of the period short of 889 ps, against the target of about 5%.

Worst paths in S13
------------------

1. The vertex key's set bits from the port into the tag store's ``near_owner`` and ``near_valid``
   registers, 160 endpoints, worst -76.0 ps::

       Startpoint: wb_key[3] (input port clocked by clk)
       Endpoint: u_tag/near_valid[1]$_SDFF_PP1_
       input external delay                                         300.0
       u_tag/_13731_ .. _14027_   buffering of the set bits, fanout 10   499.8
       u_tag/_14360_ .. _14366_   select of the owner and valid flops    703.6
       u_tag/_10699_ .. _10717_   compare and next value                 904.1
       data required 828.2, slack -76.0

   The owner and valid flops of the addressed set are selected with the set bits straight from the
   port, 8 cells after the input buffers, in the same cycle as the tag ways' read. Closing it needs
   a change in the RTL or a smaller ``wb_key`` budget than 300 ps when the budgets are set from the
   first flat run.

2. ``u_write/pending_position`` (8 endpoints) and the tag ways' ``we_in``, ``ce_in`` and ``wd_in``
   follow.

Worst paths in S12
------------------

1. The release stream's ready into the release engine, 14 endpoints, worst -120.7 ps::

       Startpoint: ro_ready (input port clocked by clk)
       Endpoint: u_release/engine_count[4]$_DFF_P_
       input external delay                                    300.0
       u_output/_2964_ .. _4697_   output queue take          447.6
       u_release/_0973_ .. _1019_  release issue and advance  650.0
       u_alloc/_4652_ .. _4671_    context table select       951.3
       data required 830.7, slack -120.7

   ``ro_ready`` goes through the output queue's take and the release engine's issue decision into
   the context table's select of the next count, 17 cells after the input buffer. The 300 ps
   input budget comes from the merge's ready register at the south end of the spine.

2. ``u_write/pending_position`` (9 endpoints), the ENA of ``u_alloc/g_entry[*].u_gate`` (8) and the
   tag ways' ``we_in`` and ``ce_in`` (4 each) follow, all within 100 ps.

Earlier runs had longer paths that the RTL has since changed: the release issue decision
(``u_release/engine_context`` through ``count[engine_context]`` and ``engine_index !=
engine_count``) into the ring's write grant and 512 slot-flag flops, -275.6 ps in S8, and the
vertex key's set bits from the port into a 64:1 select of the tag owner and valid flops, -241.2 ps
in S8.

Outputs have room: the ``ro_`` outputs come from registers and arrive at about 270 ps against
their 562 ps.
