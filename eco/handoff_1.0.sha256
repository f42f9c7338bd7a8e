# Hand-off h02 of release 1.0: its SHA256SUMS, written by scripts/check_handoff.py manifest
d312c2876e54118ccee2680891102c0491851c8e11363732789626cc66792e22  CHECKS
35e65d31eab87ccb8a12c87bfaf726bb4f99ff42d455958987c3ad7b5d14cff1  budgets.rst
0d188554d86c05aa913076fec1345c59398b4c7abf55b296473744d994feac53  constraints/dbf_partition/func/dbf_partition.func.sdc
72b147094321a0abc69a3e7b454dc753f3e5b4ef7f9d8fbcd18a8df5ae653a67  constraints/dbf_partition/func/dbf_partition.ports.sdc
72b147094321a0abc69a3e7b454dc753f3e5b4ef7f9d8fbcd18a8df5ae653a67  constraints/dbf_partition/shift/dbf_partition.ports.sdc
7024caf3c10f785f5c268f41f0913b5a832e2473b767b03dabcd0cf0f5ee828f  constraints/dbf_partition/shift/dbf_partition.shift.sdc
46df9b743a770b6a01a0bbd2782e7fa5397912f3e0f6e98ae18b7c4ff45bfed2  constraints/dbf_top/func/dbf_top.func.sdc
56d515aba706fef5229df98e7558974eb87f0cd14243709faa7c54d4ffd07dd5  constraints/dbf_top/func/dbf_top.ports.sdc
56d515aba706fef5229df98e7558974eb87f0cd14243709faa7c54d4ffd07dd5  constraints/dbf_top/shift/dbf_top.ports.sdc
e54628bf158fa7607a31f5ccc10dab7e7f2d21faddca626a2d6497766bbea5b8  constraints/dbf_top/shift/dbf_top.shift.sdc
50dc2b106a7556f1864a12b69017a0c962c62ccb44b440655fb2f448bfbbfd25  dbf_partition/dbf_partition.gds
2b421c2165d133a3ee9b48c9d868a1fd021c8373120731d04fcf9096dd348bc0  dbf_partition/dbf_partition.lef
5c4f35f139b398a6c15e67ee2b12d913a4c8a044c30ed033ebc43d0e0a3bfc47  dbf_partition/dbf_partition.v
a4bcca173cbd02f6d6d0ef332d29bdac33079c58d1573223bda2f20429adb5bb  dbf_partition/dbf_partition_fast_1p32V_m40C.lib
91da4a7d14f839f8e38ddbf08b94c9c767b8b2f65fc0652b8785896e260ace37  dbf_partition/dbf_partition_fast_1p32V_m40C.spef
757626155ce939a65f08a7c7e2ef08dc4b7e4cd276af5fa0cf30e0f0149ae45f  dbf_partition/dbf_partition_slow_1p08V_125C.lib
812c8ab983a8940c706276a7e71a308041e5d63139c2e7f8181e1c57e5f4c473  dbf_partition/dbf_partition_slow_1p08V_125C.spef
f8a72ddd70a8e59916c7d808443fd05255fe262b40bffbf917a507b768a0bd0a  dbf_partition/dbf_partition_typ_1p20V_25C.lib
04cfbbc483ad9628ceab6451bb4ba00d5f1a64ac42cda8a6488de5b3dd38b3c4  dbf_partition/dbf_partition_typ_1p20V_25C.spef
4e985fd5affcb089e9b1d08d18a6005e38e2f25826da46384ecd010c41bf7ced  dbf_top/dbf_top.gds
7ee9716e4f0c0efd19b351956b4a910d12be81e32351a2b925dc8194bd82899e  dbf_top/dbf_top.lef
05dc0e446571cd785dbfa585a9e6e211ef4e8705ac579efd8459972e5c7fcfc7  dbf_top/dbf_top.v
19e6d7d73f53e3456b18e5f803af2aff454a20ff9e8b0c04346ffc5fb5c7c845  dbf_top/dbf_top_fast_1p32V_m40C.lib
2e482b4233ed7201a26045dc4dc28cb0cdd0d8cb977eb9983cc0d33fed762c8c  dbf_top/dbf_top_fast_1p32V_m40C.spef
e90fd198ac1f62fbfafe860b852a7def16afab1a20146db31055a9b48144126f  dbf_top/dbf_top_slow_1p08V_125C.lib
1409c434cee8ddfab16b9bde44a8ef5790edf42245056eea3f92bcf366e2aafa  dbf_top/dbf_top_slow_1p08V_125C.spef
c90f36907b622b070ffae1aa843b4af2e673cfa0ac45cfa7f74353185219e059  dbf_top/dbf_top_typ_1p20V_25C.lib
331ef771dfd89115fe270a5e1420a021bb0cb63747e4a9b4bfdc97ced2dd1d73  dbf_top/dbf_top_typ_1p20V_25C.spef
d374832cdd398db499f7ceddda52df8edd83220f829a266f667899cdd71a2d4b  flat/flat_timing.rst
f98e1e68b8954c0889265f0dbc30d4f6ce837444fb7849c3d21b11f23e11b8d7  flat/func_fast/hold_paths.txt
d4fe81d064873eb8687ca814bcf2c38b093b4037914383bc6c641102ed84d279  flat/func_fast/port_paths.txt
381be14f5965a41de06f17a67ff408ade53a077a1fcf5bfd62d75a87d9a6b143  flat/func_fast/ports.txt
af2cc2313d492e94e4302fb6cbbcddac45bbf7a3e15a27e2b7b75dfc32fd07ce  flat/func_fast/setup_paths.txt
827fe2734aab0a71ff39c901e8887222a104485cb6aaaf25699364fff23c5463  flat/func_fast/summary.txt
1bb45e89477618384fb8069421a1194875d8cb9f879cdb74d36379e1d659c3bf  flat/func_slow/hold_paths.txt
c7a6248e4d5615dcbdd18989ec60deae797f9198a2512dca23810e08942e165d  flat/func_slow/port_paths.txt
5c0aeab39b0a6caf3285ad1e8848db082328cde7df6eb5326382bda9e8ec48de  flat/func_slow/ports.txt
9fa1d4fce8c0ee4b2e444e21f86b5ec8f3bad1ef9c1ac93974d6e5911e688d05  flat/func_slow/setup_paths.txt
370bea303d94f41f7ea64435e6797207422bd3624b71dff2cc4772a863d20267  flat/func_slow/summary.txt
262d21d8bc5bb25b750cdca5570a9e452ff46a61e55c23c1797ee0216df98d82  flat/shift_fast/hold_paths.txt
f5e0d8f9695d6d86b7266b0a39a667bf24773138b6f2804fceb8c6cd47a99e8c  flat/shift_fast/port_paths.txt
672ca6770232cb762afe52d46fe0d5d9f0556687cdccc3b7cc3deecd032d3bde  flat/shift_fast/ports.txt
110009279a7d89d62c40dbfb446d0cfa84d0c5ef6acf06de0e555609b65d1c85  flat/shift_fast/setup_paths.txt
6aeba80d230b9d85b09243d82640d22f20e5f8c873bfc04a8d8a26736bc7a655  flat/shift_fast/summary.txt
4671bc7b2795a4cf95a9d5a716abf92a7969311ee5f4a87b1a04ae17773e7886  flat/shift_slow/hold_paths.txt
8fba79130466aaff7905a5db344718a1050013b6a0b10ac86e5058fa420c4a5b  flat/shift_slow/port_paths.txt
3350bc5cb5988a3e845dc39542550c7b5af8dc2f206e5832089342d8891f963e  flat/shift_slow/ports.txt
c4863fb452c9f95507fff2ef5025e4b335046c9aa964ad19db73dd2930be3f4f  flat/shift_slow/setup_paths.txt
ac8c0620f233ee5781b6e589bcb7e8fdf9a44d598c696f71ef6594281116926f  flat/shift_slow/summary.txt
