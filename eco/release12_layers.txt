# Layer digests of release 1.2's top (commit 2a57f5d, hussar_mgm.gds of its release run), written by tests/eco/gds_layers.py --write
1/0 7a941d2b0beb395198b4d988426a372beff1d81c7b40d4f498e1f0efbd712496 1390112
10/0 3c16c7a5d1963ed3932aa0cfa60e2bf328512d41aa69e71752f7103968dd6837 579764
10/2 db70438e12f69a08640ccb5c76a4a169e7679a33d93b4560b89dc4bba7310330 877
10/25 74f999efc8d3eb560d9948f08c003b70959d51696df0769e52451fcfb836d077 855
10/29 99eb930b87cc74f16df0821911d54224f4215458f41237ef4d7fecd6a162c69e 68
125/0 86bef63019ed90b099229bb616c5dc75fb62a343a89fba09ecae43b29a6704e3 35854
126/0 8e50c52f40a0d46cd364337b3dfe11f80d4f9a782dc31cf7e54e23971969b97b 48090
133/0 1bf66c6e4f23e1c6ef83aa0fac7adc2268001db39dd163e61fb37b982e893275 8147
134/0 d1b3cb8a2e7e8d5fc884977c68e51d59033fa323a42b0adea28fb788c0483669 9538
134/2 0a1a1140939b4de3d9725ed4ef13f61fee05074161faa4171f74dafdd905aa9f 81
134/25 538f4c0acbec7ddcef729bacb1c3ea05b464eed9179d5e1904e85f54002b535a 2
14/0 53ef92d25c79837a4ef8354d03b0260b9a3fe47e94be25f2ddbe1a54b32c6308 1389614
16/0 3cca8c9e8788b927d051eb6c1d097a285cfa3df4509ceaf6ba8282e622a99a45 608
189/4 e7971f1625a5a3dfc2f8e43ccecd3e6feb1720890982619965a72a844c9b4cea 1388873
19/0 b537e7326d1f0617da64c108f782b19d1e939955cf3e4d733339a74e3f88ea00 184222
25/0 9e235066d1eef563a4e44fbf10f4972623c0b1c1e0ff7d1b823b6e9b0e5dfb48 88
29/0 0ec78b0bf37a285ed4c8266ace041499abc20ec87ed9df932fdf0fbd4b0b191e 167655
30/0 6be98684d365118cbcec6f2ee569616c134cd177004cb039ab64bfd7471c5255 368705
30/2 7c144572fe955645e9995264c326ba7e0abcd2c36536ac36a99b8627d8d6fc0b 1039
30/25 22538189bd2aee3c157073577287398c9a32e53ca33eb4fdba548bf70ffccb02 902
30/29 892796d8ebd527e0dee3a3b8b15eba4afa6af9163bfa244580cd6d9d05d59e43 57
31/0 565150bc019abe613b526636ab1318bf7955fb143870f0d9dbd336dc731d784b 1389449
49/0 5b82617c9e19c1d3a15dde8f7dc09ea97d99d6c5e90f6ca90f7a04fda3d8cd5d 65460
5/0 35abd7c035480ed90e1585d4d399a2d9d74259965bd5274f5e4837b6a521640b 1388005
50/0 59c653968167fb39db5ffd6f82287231ff9ab08609336fb8508bc565db44ecdc 196709
50/2 cc0abf04dc83561fa3aad9e6492eb115faa7d3bd22fa70a4e5d80ead4e44e18d 660
50/25 97f3f28035fe59649b981f74b812bc09a1296ac5ebcac5eb466df9f84fd0efb3 660
6/0 946c88249cf844cc0b102ea3597a707409d8bed72f38a7de6ae153b75fad7e3a 1396399
63/0 d797e436654b3a1f725d9024d5e010987c7fd652ca5949440d2c1bfdd479006a 2034
66/0 9b65d732d04e6e1c0021f6d503589c10044cf3999c46d002e0b9615323972fb2 82121
67/0 12532f5bed4d7513024704477dcb8b2bcb6aca4a7b4bc68b0ad542746c9fd413 176942
67/2 177bc97f8d1b5df35ef390fca6ace61eeed5a2b237140a4ed530a283d18c8da7 18
67/25 195301e2153b547627ed35c3ea34c6caeca1f5a2c6679dac3c7f11d1d356b2b4 6
8/0 69d43cd5bca8fe1178a4f0c0238300f2b20991b1afdee5dd2bd664ebf1db7380 1576252
8/2 8c290e7078c716dacd49fb0f8ea50bf130d82068fced6414765005b1f79fb754 1390382
8/25 27ae7f76f57b8cdf1f002be8f73a2656387f0acff67df480ae52094adf078758 1389447
8/29 f5a77fec8548f535db1fe267c6b7ebbc34495a9cdcab7501dff1027c3a09f026 31
99/31 c655fa7384bf39d71bc1ee2b2b26299095cd756c3621ef169f266bff74e9fc9b 1856
placement 015c673d74309ed2dfe84faf9689f82bcad7f78ae1c7a7c9cde6a83591b29148 1398905
