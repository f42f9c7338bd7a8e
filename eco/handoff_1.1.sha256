# Hand-off h03 of release 1.1: its SHA256SUMS, written by scripts/check_handoff.py manifest
d312c2876e54118ccee2680891102c0491851c8e11363732789626cc66792e22  CHECKS
6b7f1b44d0c502d01663ffafa0a2342a331b70793557cd0a52f37de90ca13f9c  budgets.rst
0d188554d86c05aa913076fec1345c59398b4c7abf55b296473744d994feac53  constraints/dbf_partition/func/dbf_partition.func.sdc
72b147094321a0abc69a3e7b454dc753f3e5b4ef7f9d8fbcd18a8df5ae653a67  constraints/dbf_partition/func/dbf_partition.ports.sdc
72b147094321a0abc69a3e7b454dc753f3e5b4ef7f9d8fbcd18a8df5ae653a67  constraints/dbf_partition/shift/dbf_partition.ports.sdc
7024caf3c10f785f5c268f41f0913b5a832e2473b767b03dabcd0cf0f5ee828f  constraints/dbf_partition/shift/dbf_partition.shift.sdc
46df9b743a770b6a01a0bbd2782e7fa5397912f3e0f6e98ae18b7c4ff45bfed2  constraints/dbf_top/func/dbf_top.func.sdc
56d515aba706fef5229df98e7558974eb87f0cd14243709faa7c54d4ffd07dd5  constraints/dbf_top/func/dbf_top.ports.sdc
56d515aba706fef5229df98e7558974eb87f0cd14243709faa7c54d4ffd07dd5  constraints/dbf_top/shift/dbf_top.ports.sdc
e54628bf158fa7607a31f5ccc10dab7e7f2d21faddca626a2d6497766bbea5b8  constraints/dbf_top/shift/dbf_top.shift.sdc
e71f5f8a53d1eda7413ef6a083d676456660b563d5095404d34614a557dd893a  dbf_partition/dbf_partition.gds
2b421c2165d133a3ee9b48c9d868a1fd021c8373120731d04fcf9096dd348bc0  dbf_partition/dbf_partition.lef
921ba51799ad0ed461636513e16a11e98ea61f3cce960a7625fa2bbe7294e0d7  dbf_partition/dbf_partition.v
e238f22d13bb384faf603c706a45737fc63a816f6150bb205f89eba06df7e63e  dbf_partition/dbf_partition_fast_1p32V_m40C.lib
10606fe8125913166fa960d2960449f56f89a3fc5f0809543f5502a68322419d  dbf_partition/dbf_partition_fast_1p32V_m40C.spef
0f64807357928b9273013a5405af3feb749a5270e6021a52f4557452e85f089a  dbf_partition/dbf_partition_slow_1p08V_125C.lib
8c8e2be627e8ba56be2f1263df8c309958561a86a80a0a5910dff143bc410202  dbf_partition/dbf_partition_slow_1p08V_125C.spef
716b18b7d25aa6915ffc908a8b4b7654d248b74d4ca2b52b62a84df78233b151  dbf_partition/dbf_partition_typ_1p20V_25C.lib
3ac9eebe7c1410640ac74e770e9ae5088f774e5e46b5917c60a536569ae4e85e  dbf_partition/dbf_partition_typ_1p20V_25C.spef
a0d6fa7b8a76de66fd3f1fb32cff193d3b8807d3b15b960c6d952b664232a1f2  dbf_top/dbf_top.gds
417101db3eacc0c9c24574890329c56c5b6018ce3fd4607b4cc9b3ed036c18d7  dbf_top/dbf_top.lef
0b090155f0b57e5a3aa5b77f75a0c055c9537084b3e6e477c53d744d7e42ff53  dbf_top/dbf_top.v
42d6f2bfb88882d78b9e7b1176e0cbfc8be9a58500be532d1a6df292edef39a6  dbf_top/dbf_top_fast_1p32V_m40C.lib
f33141cdfde061d93ec028053fd98d11a7895d153d090902c3d9c6e75c2254eb  dbf_top/dbf_top_fast_1p32V_m40C.spef
303c615aa69ff840970bfea6e1341f739ab008b9e003b373764e0fed94b7de4e  dbf_top/dbf_top_slow_1p08V_125C.lib
3d2459636ead98e2489f23f5cc8f1b8ce7c263c691af1ba76cb5d435d9f15a48  dbf_top/dbf_top_slow_1p08V_125C.spef
3dbef637f101fe66c818a9033d45ad281a0a02109ddca3b5fff20f49c2a23e30  dbf_top/dbf_top_typ_1p20V_25C.lib
4e1e585d32ac87fdbf29ae4f6bf2977645821639301385a95711eda09de422a0  dbf_top/dbf_top_typ_1p20V_25C.spef
e11106765f261880af622735878004158d019122197403ef045f8a420c264d6c  flat/flat_timing.rst
70a848af9b0fada497122e3feb50602b460c7f397bc9c1bb73ea4694a6761470  flat/func_fast/hold_paths.txt
919fc4243d5e18c1eb2e0d3ff489f59bd937834dde2ae77caaa8f359eee7dc73  flat/func_fast/port_paths.txt
a9f97dfba08a2211c1fccb3235403bcfa9c2c98580bf91d782dac33832e65276  flat/func_fast/ports.txt
6f71f79816ac6278dda86b11e41f652bcb8dd8bb0f8a70763f2817d746411a00  flat/func_fast/setup_paths.txt
9af69a0ad13d17be28eea72366a55a65143ca8e456c3d40dec6f818e91fba723  flat/func_fast/summary.txt
c7715cf4dfdfee6277f23aa47275050cba132ac3105fc4f44110818ab7293669  flat/func_slow/hold_paths.txt
b6b3733f950fdd9123b8341afc802cdbbbc987e970d44162a6611356a9300c30  flat/func_slow/port_paths.txt
476426e4d3efae748fa3dc5ac98248147745356a62cf33423788d226b25af6ce  flat/func_slow/ports.txt
6444435e1c87dd59615c0d1488a1cade4d710dae4dc41ebfad010e495fda9f3b  flat/func_slow/setup_paths.txt
ed886f3a6076accc2f95ea711e0b13f88a06fca5f64cc5d38c8b3e493dd7950e  flat/func_slow/summary.txt
1115c403ee4e905c21caa182f8a2faffc19e3adb701b7a1712cef850f67b2006  flat/shift_fast/hold_paths.txt
e6e298e57fe01097ea6fbd960df3bb0fcff2329dbef6248ea63c2667337fa5a4  flat/shift_fast/port_paths.txt
0ae137865f4d979269d19dea5a632432b25e7299e7ebc906e7fc92f72f5bce53  flat/shift_fast/ports.txt
6eaa4d8f97a55a63e610e1dbde87172f5ae47e98d3092909cb8ea3b951f2e189  flat/shift_fast/setup_paths.txt
e5d4c15b0d4972a69c7f5d96468729b49888a94993588999c8ce7150a9bc59da  flat/shift_fast/summary.txt
a68b8493df2a4e766e7572ba17fb71aec6fbe55b5817621fd05d89859c2e0bbd  flat/shift_slow/hold_paths.txt
1797b4b48e159fad0820aa4205832328528ad679e6d41732f085bda0413e1d28  flat/shift_slow/port_paths.txt
76bc125deba9be2096b73bc6aa88778996d762de8a5f24e3149b8081560cf5af  flat/shift_slow/ports.txt
18ee95e66b2824780301068d9683b5f2b1353446b2b9ec7356bf97bb4e649a32  flat/shift_slow/setup_paths.txt
7cc840334d2bcc79f2628fc95647929324c6909a3795651e54d87d87e5fe92f9  flat/shift_slow/summary.txt
