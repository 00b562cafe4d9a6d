900 MHz slack histogram of the released base (histogram_900)
===============================================================

Question
--------

Where does the released base miss the 900 MHz grade (core period
1.1111 ns), and what do the rounds have to change?

What was run
------------

``make histogram-900`` (``eco/histogram.tcl``) on the base's final
database of run signoff_release_clean (MD5-identical to signoff_base_pass),
with sign-off's own extraction of it and sign-off's Liberty at SS and at TT,
sourcing ``constraints/mindanao_sched_func_900.sdc`` (the base's constraints
with the period and the crossing bound at 1111.1 ps; the port budgets keep
their shares of the period). For each corner the script takes every
failing setup path, up to 50 per endpoint, and lists every cell on them
(``build/eco/histogram_900_SS.cells.tsv``), not only each endpoint's worst
path. Hold is given for the corner loaded. The same constraints were then
timed by sign-off itself on the base (``signoff run --only slack`` on a
copy of the 900 MHz configuration pointed at the base's database; see run
record timing_view_900), which gave the same SS figures.

Results
-------

At SS (from ``build/eco/histogram_900_SS.txt``):

.. code-block:: text

   failing endpoints 87, WNS -52.4 ps, TNS -1764.5 ps (worst path of each endpoint), failing paths taken 1170
     setup        87

   slack histogram, ps (bin from lower bound up to upper bound)
      -60.0 to  -50.0       2
      -50.0 to  -40.0      13
      -40.0 to  -30.0      10
      -30.0 to  -20.0      13
      -20.0 to  -10.0      19
      -10.0 to    0.0      30

   failing endpoints by unit of the endpoint
   u_admit                       1
   u_context_state               1
   u_issue                       9      (SRAM read addresses of the operand store)
   u_reorder                    76

   failing endpoints by startpoint, first 8
         50  u_reorder/fill_queue[7]$_SDFF_PP0_/QN
         23  u_reorder/fill_queue[5]$_SDFF_PP0_/QN
          4  u_ready_queue/valid[14]$_SDFF_PP0_/QN
          4  u_ready_queue/waiting_head[17]$_SDFF_PP0_/QN
          3  u_admit/admit_queue[1]$_DFF_P_/QN
          1  u_writeback/complete_context[2]$_DFF_P_/QN
          1  u_admit/state_lookup_set[0]$_DFF_P_/QN
          1  u_ready_queue/valid[11]$_SDFF_PP0_/QN

   distinct cells on failing data paths 632
     unit (none)                      3
     unit u_admit                    32
     unit u_context_state            68
     unit u_issue                    36
     unit u_ready_queue             121
     unit u_reorder                 367
     unit u_writeback                 5
     Vt   R                         167
     Vt   L                         222
     Vt   SL                        241
     Vt   macro                       2

   hold: WNS 11.7 ps, 0 endpoints below 0
   standard cells by Vt: R 30102, L 19299, SL 9019; SLVT share 15.4%
   cells on failing paths as a share of the instances 1.08% (632 of 58432)

At TT no endpoint fails (setup WNS +172.6 ps in sign-off's own run), and hold
is +8.2 ps at TT, as in the base.

The cells on the failing paths by kind: 149 buffers (placement and repair
buffers on high-fanout nets), 96 scan flops (launch and capture), then
OA211 (53), AND4 (43), NAND2 (27), OA21 (24), OR4 and OR3 (23 each), OA22
(20), AO21 (19), OA33 (18).

The worst path (sign-off's SS report): ``u_reorder/fill_queue[5]`` to
``u_reorder/g_queue[9].stored_list_head[6]``, 1,066 ps of data path through
17 stages, of which the slowest are an RVT ``OA33x2`` behind a 38-load
buffer (139 ps), three LVT ``BUFx2`` and ``BUFx10`` fanout buffers (66 to 77
ps each) and an RVT ``OA22x2`` (73 ps). Its launch clock arrives 87 ps after
its capture clock (506 ps against 419 ps, 44 ps of it given back as
reconvergence pessimism).

Conclusion
----------

- Internal paths lose 108.4 ps of period against the base, and the base's
  +56.0 ps becomes -52.4 ps: 87 endpoints, nearly all the reorder's
  queue-head fill from two ``fill_queue`` registers.
- 389 of the 630 standard cells on the failing paths are RVT or LVT, and the
  worst path's slowest stages are among them, so round 1 swaps Vt first. If
  a path is left short after that, sizing its fanout buffers and the
  clock arrival at ``fill_queue[5]`` and ``fill_queue[7]`` are the next
  causes that the paths name.
- The touched-cell budget (5% of 58,420 placed cells, 2,921 cells) and the
  SLVT cap (35%, about 11,400 more SLVT cells) are far from binding for a
  round of this size.
- Not looked at here: hold in ``shift`` (period-independent, +5.0 ps at FF in
  the base) and the 900 MHz power, which sign-off measures on each round's
  database.
