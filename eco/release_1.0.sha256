6a4973ad50edcedfffe0442a8ca5827fc08e4322ab4f5f1a3a5e47c441d6eb89  dbf_partition/1_synth.v
9b3d188332f1a6fc7e31e256a29d202030cfecfede07c395ed1284f7ce8c73f7  dbf_partition/4_scan.odb
b21285769af042f52df2a04d987fd06b9380cb8ea1c951fe46dbd64ff6f035ef  dbf_partition/5_cts.odb
58c57510306db6ac1ec53627a360619481eefb8e211a63842f4f5844bcd97222  dbf_partition/6_route.odb
58c57510306db6ac1ec53627a360619481eefb8e211a63842f4f5844bcd97222  dbf_partition/6_eco.odb
11e58d8325a3f6d882dcbbc7f5fdb0cdbcb74cc96d770cf0cf7f8e59b28157bc  dbf_partition/7_final.odb
5c4f35f139b398a6c15e67ee2b12d913a4c8a044c30ed033ebc43d0e0a3bfc47  dbf_partition/7_final.v
cb7bc088737e08f8a87dd384f16742c7658806656e689552194c72fa513a0ad3  dbf_partition/7_final.def
8ac08058a9e77cdaab09ffb5714a0a9811ad3f9b19bfe74f6729c5b087f062b2  dbf_partition/final.gds
2b421c2165d133a3ee9b48c9d868a1fd021c8373120731d04fcf9096dd348bc0  dbf_partition/dbf_partition.lef
757626155ce939a65f08a7c7e2ef08dc4b7e4cd276af5fa0cf30e0f0149ae45f  dbf_partition/dbf_partition_slow.lib
f8a72ddd70a8e59916c7d808443fd05255fe262b40bffbf917a507b768a0bd0a  dbf_partition/dbf_partition_typ.lib
a4bcca173cbd02f6d6d0ef332d29bdac33079c58d1573223bda2f20429adb5bb  dbf_partition/dbf_partition_fast.lib
ce4b87d796dc53c38858af42df8251a43726b398426e3f757fa1af97bc4218fc  dbf_partition/dbf_partition_slow.latency
e1a33956d573351cecd7c3e41146c9b14ba339c7a35217f0117af6280ed22d38  dbf_partition/dbf_partition_fast.latency
dde98548edd2cf7a995722f6be76b5dfb536da2eae6814079887a8e8dbba2bfe  dbf_top/1_synth.v
a0f52d75189b9e5a7dd172ac02acadbd7bcfe957335e2593cfecdc67d02ff1fd  dbf_top/4_scan.odb
4614dfc6f1684b70fdd3858b59f108651338d272c9825e5fe84e744d66b4c628  dbf_top/5_cts.odb
b8522fbbbc8d99e755201d42945150495afca2e0d6bb3610a7399d317514ae20  dbf_top/6_route.odb
02b160a5231f41d77a209cea4c227e55b2a084175ee006a2fac0efa65b1c3566  dbf_top/6_clock.odb
fe79f64771e035bfdda8f6fda7a5eb0349074b11de07451dc091911fe34d5b4b  dbf_top/6_eco.odb
17f71257e32e5ac2d1cbdf00dd700fab5d106902f0f5501d1e29db8100aa4d38  dbf_top/7_final.odb
05dc0e446571cd785dbfa585a9e6e211ef4e8705ac579efd8459972e5c7fcfc7  dbf_top/7_final.v
424e0c329f26815d87c1164f822f529846a642de4bd1a0de32168c8421c6bad6  dbf_top/7_final.def
b1b667ca8d49e1bd45e22d0e80e99a95f94a1cb9a65d0599986a1db3820d5b81  dbf_top/final.gds
