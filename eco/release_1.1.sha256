99754223754d8df56cbcdae116a1a0961ddc80a4a670bc7c6939507b3d67248d  eco/dbf_partition/1_synth.v
c818080ba089747f2fe2b58905952058e6dd0e3e972a3a7416af219c279fcff4  eco/dbf_partition/6_eco.odb
27d8f7976e0e7c809a6d2785ac2090d5879e970aee6467c1c46c2133a961e889  eco/dbf_partition/7_final.odb
921ba51799ad0ed461636513e16a11e98ea61f3cce960a7625fa2bbe7294e0d7  eco/dbf_partition/7_final.v
a1756fdf30a5761e11a4439777d719824affeca5a3524b2f2097c4e4656d7fd6  eco/dbf_partition/7_final.def
488ef4f9cde9a8150d27220095ce247d34a3e93424a6c86d24e3f691589a71d7  eco/dbf_partition/final.gds
2b421c2165d133a3ee9b48c9d868a1fd021c8373120731d04fcf9096dd348bc0  eco/dbf_partition/dbf_partition.lef
0f64807357928b9273013a5405af3feb749a5270e6021a52f4557452e85f089a  eco/dbf_partition/dbf_partition_slow.lib
716b18b7d25aa6915ffc908a8b4b7654d248b74d4ca2b52b62a84df78233b151  eco/dbf_partition/dbf_partition_typ.lib
e238f22d13bb384faf603c706a45737fc63a816f6150bb205f89eba06df7e63e  eco/dbf_partition/dbf_partition_fast.lib
93bd85b0ee6f3a476ed0ac436764dee55d8ce888cc6a27d0065a2c76eedc1c39  eco/dbf_partition/dbf_partition_slow.latency
a8f61a6dd8b8aa397f839c61f61e6c4e9270c1e359f2a4d25c59093b36383e5a  eco/dbf_partition/dbf_partition_fast.latency
4ed29902d4343ba9ac170ec1f5eef68de00a83c178fdb90658418ac1acf3cdea  eco/dbf_partition/7_final.spef
f8c818866f5cc28e1e2d2360d1f1e27a6e7891bf907abf50f3e45bd13a820cd6  eco/dbf_partition/7_final_slow.spef
4ed29902d4343ba9ac170ec1f5eef68de00a83c178fdb90658418ac1acf3cdea  eco/dbf_partition/7_final_typ.spef
81e825204c668be1f66a1f30a0c2d0095daf5f1a8e321cbaaaa294de71e0dce2  eco/dbf_partition/7_final_fast.spef
dde98548edd2cf7a995722f6be76b5dfb536da2eae6814079887a8e8dbba2bfe  eco/dbf_top/1_synth.v
345b68f86ee1ef42255e3557eba03c56f2d6ef137683fbbc5c7703078baba6a0  eco/dbf_top/7_final.odb
0b090155f0b57e5a3aa5b77f75a0c055c9537084b3e6e477c53d744d7e42ff53  eco/dbf_top/7_final.v
424e0c329f26815d87c1164f822f529846a642de4bd1a0de32168c8421c6bad6  eco/dbf_top/7_final.def
93e9a76a58bb919f44cd8ace5b4ed00347fde2ecf8fb32236db0530385a0c6cd  eco/dbf_top/7_final.spef
bbf01fcb164500231669373a034a0edb540e507a549078ba76dd7c52f0395b1b  eco/dbf_top/final.gds
