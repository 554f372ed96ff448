metal-patch-1: the patch netlist of release 1.4, before any layout run
=====================================================================

Release 1.4 adds the status word's ``beat_dropped`` bit (sticky bit 6) and its revision field (bits [31:28],
reading 1) to release 1.3's top in the metal and via layers alone. The RTL change is
``eco/metal/beat_dropped.patch``, applied after release 1.1's two patches to ``build/metal_source``.

Synthesis of the patched RTL
----------------------------

``make build/atb_top_metal/synth.v``: the patched RTL synthesized as release 1.1's was, over the spare tile's
views. It is the reference of sign-off's equivalence check (``files.synth``).

.. code-block:: text

   release 1.1 (build/atb_top_eco/synth.v)   17804 cells, 3083 registers, area 35113.8
   release 1.4 (build/atb_top_metal/synth.v) 17769 cells, 3085 registers, area 35191.4

Two registers are new, ``u_status.sticky[6]`` and ``u_fabric.mask[6]``, and two response registers take new
inputs, ``u_fabric.fab_out_data[6]`` and ``[28]``. Nothing else changes function. In the new netlist:

- ``sticky[6]`` takes ``OA331(set, sticky[6]; set, ~mask[6], not-clear; core reset)`` with
  ``set = AND3(stage_valid[0], ~stage_accumulate[0], ~stage_last[0])``. The not-clear term is the one that bits
  0 to 5 share (fabric state and opcode), and the set term comes from the probability pipeline's first flag stage,
  not from a ``te_req_*`` input, so the ``te_req_ready`` cone is untouched.
- ``mask[6]`` takes ``decode ? beat_data[38] : mask[6]``, as mask bits 0 to 5 do.
- ``fab_out_data[6]`` adds ``sticky[6]`` under the status select to its bank-data term, as bit 5 has it, and
  ``fab_out_data[28]`` adds the status select itself, the revision's constant 1.

Mapping onto the spares
-----------------------

The released layout already holds each term: the first flag stage's QN nets and a buffered copy of
``~stage_valid[0]`` beside the fabric decoder, the clear term ``u_status._006_``, the core reset ``net19213``,
the decode strobe and its complement (``net19687``, ``net8313``), the status select's complement ``net7996``
(shared by the response bits 0 to 5) and the bank-data gates of bits 6 and 28. Header bit 38 exists only as the
``beat_data[38]`` trunk to the query memories; it is tapped at the repeater segment ``net5243``, which runs on M1
to M4 in the channel beside the table memory, where the drain islands stand, and not over a memory.

.. code-block:: text

   term                      spare                  joins                                           HPWL um
   acc | last                spare_stream2_nand20   u_prob_pipe._0522_, u_prob_pipe._0531_            2.7
   set = valid&~acc&~last    spare_stream2_nor20    net18618 (~stage_valid[0])                        17.7
   mask & clear              spare_status2_nor20    mask flop QN, u_status._006_                      0.7
   kept                      spare_status2_nor21    sticky flop QN                                    1.8
   ~next                     spare_status2_aoi22    net19213 (core reset) twice                       2.6
   next                      spare_status2_inv0                                                       1.4
   sticky[6]                 spare_status2_flop0    D                                                 -
   ~header bit 38            spare_drain2_inv1      net5243 (beat_data[38] trunk)                     55.2
   mask[6] mux               spare_status1_oai22    net8313, net19687, mask flop QN                   2.0
   mask[6]                   spare_status1_flop0    D                                                 -
   ~bank data bit 6          spare_fabric1_inv1     u_fabric._0264_ (cut from fab_out_data[6]/D)      2.3
   response bit 6            spare_fabric1_oai22    net7996, sticky flop QN, island low tie           7.6
   ~bank data bit 28         spare_fabric2_inv0     u_fabric._0287_ (cut from fab_out_data[28]/D)     0.4
   response bit 28           spare_fabric2_nand20   net7996                                           2.9

12 gates and 2 flops in six islands (stream2, status1, status2, drain2, fabric1, fabric2). The flops keep their
clock leaves and places in the chains; their QN nets are chain links, which take the new loads. Half-perimeters
are those of the nets that each gate drives, from the edit stage's report (``build/atb_top_metal/metal_eco.rpt``).
Every gate is an xp33 but the three inverters (INVx1). The one long wire, 55 um from the trunk to the status
island, is driven by an INVx1. The trunk segment itself gains one input load.

Expected reroutes
-----------------

35 nets: the 12 new nets, the 11 released nets that the change taps or cuts (``u_prob_pipe._0522_``,
``u_prob_pipe._0531_``, ``net18618``, ``u_status._006_``, ``net19213``, ``net8313``, ``net19687``, ``net5243``,
``net7996``, ``u_fabric._0264_``, ``u_fabric._0287_``), the two used flops' QN chain links, and 10 tie nets of the
six islands that lose inputs. Each runs on M1 to M4 today, so each can be routed again below M6. The
sign-off goal ``nets_rerouted`` is set to 35, with no allowance, because every other wire is held.
