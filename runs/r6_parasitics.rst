r6: parasitics against sign-off
===============================

Sign-off missed setup on the top by -0.216 ns in func_hr at the slow corner,
from ``scan_in[15]`` on the west edge to the scan input of ``u_ant3``, the
easternmost partition. The flow's own reports had the same path positive. We
compared the flow's SPEF of the final top with sign-off's extraction of the
same layout, which sign-off streams through DEF, net by net.

.. code-block:: text

   2  650.4146    0.3953    0.7820    9.5556 ^ rebuffer10002/Y (sg13g2_inv_8)
                  1.5735    0.7783   10.3339 ^ u_ant3/scan_in[3] (trk_ant)
                                     -0.2159   slack (VIOLATED)

Cause
-----

Capacitance agrees within a few percent, but the flow's resistance was 0.4 to
0.8 of sign-off's on the long nets, and 0.27 of it summed over all nets. The
wires are not the cause. Both extractions read the same OpenRCX rules (the
kit's ``IHP_rcx_patterns.rules``, of which the platform's
``rcx_patterns.rules`` is a byte-identical copy), and both take wire
resistance from the rules (0.44 ohm/um on Metal2 to Metal5) rather than from
the LEF.

The vias are. Every stage sources the platform's ``setRC.tcl`` for its
estimates, and its ``set_layer_rc -via`` lines write their values into the
technology's cut layers, where the database keeps them and extraction reads
them. Those values are a tenth of the kit's LEF figures (2 ohm in place of
20 for Via1 to Via4, 0.4 and 0.22 in place of 4.0 and 2.2 for the top vias).
The routed top's database carries them, as read back from
``build/trk_bank/eco.odb``:

.. code-block:: text

   CUT read Via1 2.0
   CUT read Via4 2.0
   CUT read TopVia1 0.4

The last net of the failing path (``net10003``, from ``rebuffer10002`` to
``u_ant3/scan_in[3]``) runs 1.6 mm east and steps between Metal4 and Metal5
through 50 Via4 cuts, 56 vias in all. Sign-off gives it 1,916 ohm and the flow
gave it 894 ohm, so its wire delay was 0.33 ns in place of 0.64 ns. The clock
trees lost the same share of their resistance, and the port budget counts
from a register's clock arrival, so the launch of ``scan_in[15]`` moved too.

Neither the corner scaling nor the layer resistance is a cause. Sign-off's
slow and fast SPEFs are its nominal one with ``*C_UNIT`` set to 1.12 and
0.88 PF and the resistance unchanged, which is what ``corner_cap_scale`` and
``flow/spef_scale.py`` write.

Two smaller differences remain:

* The router's own extractor gives 2.9% more capacitance than OpenRCX on the
  same layout, mostly in the couplings (median +1.2% and 95th percentile +7%
  over the 1,528 nets above 100 fF at the slow corner). ``-cc_model 10``,
  ``-context_depth 5`` and ``-coupling_threshold 0.1``, OpenRCX's defaults,
  change nothing. The flow is pessimistic by that much on setup.
* Sign-off reads the platform's standard-cell Liberty (revision 0.1.3) and the
  flow reads the kit's (0.1.4). That is 0.07 ns on the ``scan_in[15]`` path
  (table below).

Fix
---

``flow/extraction.tcl`` holds the proc ``extract_spef``, which the routing,
ECO and final stages call in place of their extraction, ``write_spef`` and
``read_corner_spef`` lines. It sets the cut layers to the kit's LEF values,
extracts with the kit's rules, writes the nominal SPEF, puts the estimates'
via values back and has ``read_corner_spef`` write and read the slow and fast
copies.

Results
-------

We ran the proc on scratch copies and compared each SPEF with sign-off's,
with the 20 nets of largest capacitance in the flow's SPEF and the west-pin
routes into ``u_ant2`` and ``u_ant3``:

.. code-block:: text

   python3 scripts/spef_compare.py build/trk_bank/final_slow.spef \
       build/signoff/trk_bank/parasitics/slow_1p08V_125C.spef 20 \
       --net 'scan_in[15]' --net net5762 --net net10008 --net net10003 \
       --net net10046 --net net10938 --net net10025 --net net9999 \
       --net net10031 --net net10034 --net net12984 \
       --net net10001 --net net1162 --net net10021 --net net9333

"Before" is ``build/trk_bank/final_slow.spef`` and ``final_fast.spef``.
"After" is the proc run by the router on ``build/trk_bank/eco.odb``, as
``final.tcl`` would run it. The rows below the first twenty are
``scan_in[15]`` and its path (``net5762``, ``net10008``, ``net10003``), the
last net into each scan input of ``u_ant2`` (``net10046``, ``net10938``,
``net10025``, ``net9999``) and ``u_ant3`` (``net10031``, ``net10034``,
``net12984``, ``net10003``), and those of ``scan_mode`` (``net10001``,
``net1162``) and ``rst_n`` (``net10021``, ``net9333``).

The fix leaves the capacitance as it was, since the extractor is the same.
Capacitance in fF:

===========  =========  =============  =====  =========  =============  =====
net          slow flow  slow sign-off  ratio  fast flow  fast sign-off  ratio
===========  =========  =============  =====  =========  =============  =====
net1543          718.7          704.0   1.02      564.7          553.2   1.02
net11344         574.3          570.9   1.01      451.2          448.6   1.01
net3611          570.9          571.4   1.00      448.6          448.9   1.00
net4337          564.7          560.4   1.01      443.7          440.3   1.01
net4380          560.0          557.7   1.00      440.0          438.2   1.00
net10670         544.6          519.6   1.05      427.9          408.3   1.05
net9149          540.8          520.6   1.04      424.9          409.1   1.04
net4533          534.3          533.7   1.00      419.8          419.3   1.00
net9224          531.9          517.5   1.03      417.9          406.6   1.03
net4528          531.6          525.5   1.01      417.7          412.9   1.01
net11201         521.8          503.4   1.04      410.0          395.5   1.04
net10657         515.5          504.0   1.02      405.0          396.0   1.02
net4294          509.3          508.3   1.00      400.1          399.4   1.00
net1684          509.2          495.9   1.03      400.1          389.6   1.03
net4417          508.0          495.4   1.03      399.2          389.2   1.03
net4671          507.4          498.7   1.02      398.6          391.8   1.02
net10588         497.2          484.4   1.03      390.6          380.6   1.03
net11203         494.3          478.3   1.03      388.4          375.8   1.03
net4411          493.1          481.5   1.02      387.4          378.3   1.02
net13063         491.4          489.3   1.00      386.1          384.5   1.00
scan_in[15]        7.1            6.5   1.09        5.6            5.1   1.09
net5762            0.3            0.3   1.19        0.3            0.2   1.19
net10008         341.9          338.8   1.01      268.6          266.2   1.01
net10003         373.5          374.3   1.00      293.5          294.1   1.00
net10046         101.8          102.0   1.00       79.9           80.1   1.00
net10938         223.6          218.4   1.02      175.7          171.6   1.02
net10025         304.9          303.0   1.01      239.6          238.1   1.01
net9999           30.8           32.0   0.96       24.2           25.2   0.96
net10031         200.3          194.7   1.03      157.4          153.0   1.03
net10034         271.9          266.3   1.02      213.7          209.2   1.02
net12984         396.0          395.4   1.00      311.1          310.7   1.00
net10001         310.0          303.2   1.02      243.5          238.2   1.02
net1162          247.2          244.8   1.01      194.2          192.3   1.01
net10021         226.7          223.5   1.01      178.1          175.6   1.01
net9333          186.2          181.4   1.03      146.3          142.5   1.03
===========  =========  =============  =====  =========  =============  =====

Resistance (ohm) is the same at both corners. The sum is that of the RES
section, and the path runs from the driver to the farthest load. The ratios
are of the path, the flow's over sign-off's:

===========  ==========  =========  ============  ===========  ==========  =============  ============  ===========
net          sum before  sum after  sum sign-off  path before  path after  path sign-off  ratio before  ratio after
===========  ==========  =========  ============  ===========  ==========  =============  ============  ===========
net1543            1765       2226          2233         1765        2226           2233          0.79         1.00
net11344           1341       2856          2874          713        1661           1671          0.43         0.99
net3611            1424       1856          1860         1424        1856           1860          0.77         1.00
net4337            1385       3149          3165          802        1810           1819          0.44         1.00
net4380            1247       2259          2271          737        1328           1335          0.55         0.99
net10670            974       2140          2157          974        2140           2157          0.45         0.99
net9149             824       1263          1269          824        1263           1269          0.65         1.00
net4533            1374       3300          3322          792        1908           1920          0.41         0.99
net9224            1113       2009          2024          672        1305           1315          0.51         0.99
net4528            1140       2029          2049          808        1384           1399          0.58         0.99
net11201           1169       2062          2077          674        1147           1156          0.58         0.99
net10657           1218       2686          2707          731        1638           1652          0.44         0.99
net4294            1147       2443          2456          807        1779           1787          0.45         1.00
net1684            1794       3378          3394         1780        3292           3307          0.54         1.00
net4417            1202       2041          2055          696        1243           1252          0.56         0.99
net4671            1223       2335          2347          647        1441           1451          0.45         0.99
net10588           1292       2127          2136          729        1204           1209          0.60         1.00
net11203           1074       1618          1631          648        1016           1023          0.63         0.99
net4411            1058       1969          1981          646        1045           1050          0.61         1.00
net13063           1025       2533          2548          979        2325           2339          0.42         0.99
scan_in[15]          23         59            59           23          59             59          0.39         1.00
net5762               5         41            41            5          41             41          0.12         0.99
net10008            843       1642          1656          843        1642           1656          0.51         0.99
net10003            894       1902          1916          889        1897           1911          0.47         0.99
net10046            294        528           531          291         507            510          0.57         0.99
net10938            595       1124          1129          591        1101           1106          0.53         1.00
net10025            607       1172          1179          602        1149           1155          0.52         0.99
net9999              82        208           210           77         183            184          0.42         0.99
net10031            424        860           869          419         832            840          0.50         0.99
net10034            578       1151          1158          574        1122           1128          0.51         0.99
net12984            963       2007          2023          956        1958           1973          0.48         0.99
net10001            821       1685          1682          739        1279           1275          0.58         1.00
net1162             580       1570          1582          577        1549           1561          0.37         0.99
net10021            572       1310          1316          551        1163           1167          0.47         1.00
net9333             568       1450          1459          565        1429           1437          0.39         0.99
===========  ==========  =========  ============  ===========  ==========  =============  ============  ===========

The same proc run in OpenROAD on sign-off's own copy of the layout, after
``setRC.tcl`` as in the stages, writes sign-off's nominal SPEF byte for byte
but for the date in its header, and every ratio of both tables is then 1.00.

Timing was read with OpenSTA in OpenROAD on sign-off's copy of the layout,
with the slow Liberty, the partition's ``trk_ant_slow.lib`` and
``constraints/trk_bank.sdc`` under ``SIGNOFF_MODE=func_hr``, the SPEF read
ahead of the constraints as sign-off reads it, and on-chip variation, in
setup at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - SPEF
     - cell Liberty
     - scan_in[15] (ns)
     - worst (ns)
     - TNS (ns)
   * - flow, before
     - kit
     - +0.465
     - -0.277
     - -2.17
   * - flow, after (router)
     - kit
     - -0.106
     - -0.349
     - -2.85
   * - flow, after (OpenROAD)
     - kit
     - -0.104
     - -0.260
     - -1.82
   * - sign-off
     - kit
     - -0.104
     - -0.260
     - -1.82
   * - flow, before
     - platform
     - +0.531
     - -0.203
     - -1.09
   * - flow, after (router)
     - platform
     - -0.036
     - -0.273
     - -1.12
   * - sign-off
     - platform
     - -0.030
     - -0.184
     - -0.65

With sign-off's SPEF the worst end is ``u_ant3/wr_data[24]`` from
``u_wrbus.wr_data[24]``. With the flow's SPEF before the fix it was
``u_merge.record_data[34]``, and after it is ``u_ant3/wr_data[24]`` again,
0.09 ns worse than sign-off. That path runs through an ``sg13g2_inv_1`` with a
slew near 0.65 ns, whose net (``net10240``) the router's extractor reads 6%
higher.

Open items
----------

* The stages were not run again with the fix. The ECO rounds will now repair
  against these parasitics, and sign-off was not run on the result.
* The partition's SPEF has the same fault (resistance 0.22 of sign-off's
  over all nets), and its abstract and timing views are made from it. Its
  stages from routing on and its views must run again before the top's.
* Sign-off's own -0.216 ns used the partition's timing views of its run.
  They were rebuilt during this work, so we timed every SPEF against one copy
  of the newer ``trk_ant_slow.lib``, which gives -0.030 ns on sign-off's SPEF
  with sign-off's cell Liberty. The figures compare SPEFs, not sign-off
  runs.
* OpenROAD cannot read the router's database, so its runs read sign-off's
  copy of the layout. The router's run read ``build/trk_bank/eco.odb``.
* The 2.9% of extra capacitance from the router's extractor stays, and hold
  at the fast corner was not compared.
