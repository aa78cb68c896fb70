# Written by eco/make_cases_patch.sh from model/make_cases.py --rounding half_even
--- a/tests/cases/workload_expect.hex
+++ b/tests/cases/workload_expect.hex
@@ -7,21 +7,21 @@
 00004ed3
 00001683
 000000de
-00000643
+00000642
 000027ae
 0000f7e2
 0000387c
 000015d7
 0000233c
 0000f9d2
-00002549
+00002548
 00001f57
 00001b18
 0000ebd3
 00000aef
-00003219
+00003218
 000016e7
-0000e975
+0000e974
 0000f9e6
 0000e88e
 0000fe3c
@@ -33,21 +33,21 @@
 00002e7a
 0000df82
 000022c4
-000006ef
+000006ee
 000034b8
 0000e363
 00001c12
-0000ff55
+0000ff54
 00002b72
 0000f9b4
 0000ea73
 00002916
 00000494
 00003e8d
-00004175
+00004174
 0000285d
 000027e2
-000012ab
+000012aa
 00003d46
 00003359
 00002b9a
@@ -120,7 +120,7 @@
 00001c68
 0000ff75
 0000f15c
-00002115
+00002114
 0000ea4a
 00000aa4
 0000214f
@@ -158,23 +158,23 @@
 000006d0
 00003e8d
 0000fac9
-00001e93
+00001e92
 0000e689
-0000f3d1
+0000f3d0
 00001837
-00003559
+00003558
 0000fe9a
 0000fef7
 0000f913
 0000ecb8
-0000f4c1
+0000f4c0
 00001ca3
 00001ab9
 0000fb46
 0000102e
 00000bbf
 0000e653
-0000f62f
+0000f62e
 0000d3ac
 00000ede
 00001326
@@ -183,16 +183,16 @@
 00000752
 000006de
 0000eba7
-0000ee8b
+0000ee8a
 0000ef85
 00000cf0
 0000ec37
 000047ac
 00002f0f
-0000e703
+0000e702
 0000ca53
-00001d9d
-00000533
+00001d9c
+00000532
 00001281
 0000fdd1
 00000823
@@ -231,14 +231,14 @@
 00000071
 0000216e
 0000f856
-0000e2e1
+0000e2e0
 0000ff4a
 00003022
 000012db
 00001c41
-000007d1
+000007d0
 000006b3
-00002365
+00002364
 0000dba7
 00001b80
 00001148
@@ -247,8 +247,8 @@
 00001182
 0000db70
 0000d25c
-00000169
-00001fb1
+00000168
+00001fb0
 00000c28
 0000ff96
 0000f146
@@ -260,7 +260,7 @@
 00000057
 00001a75
 0000fa53
-0000efe5
+0000efe4
 0000cb88
 000000b5
 0000371c
@@ -286,7 +286,7 @@
 00001584
 00000e50
 0000f934
-0000e52d
+0000e52c
 0000299d
 0000f5b2
 00000ddb
@@ -301,14 +301,14 @@
 00002890
 00001434
 00000383
-0000fb41
+0000fb40
 00001aad
 0000d690
 0000154f
 00000861
 00001460
 00002ecb
-00002bf7
+00002bf6
 00001304
 00000de6
 0000eb7e
@@ -324,7 +324,7 @@
 0000051f
 0000117d
 0000ed31
-00000623
+00000622
 000010e5
 0000e49e
 000014d5
@@ -359,11 +359,11 @@
 0000f648
 00000941
 00000b6d
-00003d43
+00003d42
 000039f4
 00001359
 00000c19
-0000fe5d
+0000fe5c
 0000fde0
 0000eee2
 0000eec4
@@ -417,14 +417,14 @@
 00000a73
 0000c743
 0000f895
-0000f03b
+0000f03a
 000014bd
 00000834
 00001d2e
 00000b9d
 00002af0
 00000506
-00001f59
+00001f58
 000035aa
 000014c0
 0000f3fe
@@ -435,7 +435,7 @@
 0000f82c
 00002431
 0000105f
-0000eec7
+0000eec6
 00000e82
 000002e1
 0000fffa
@@ -448,10 +448,10 @@
 0000fe1d
 00000c3b
 0000f8a4
-00000091
+00000090
 0000030e
 0000f48f
-000040fb
+000040fa
 0000faa0
 00001b48
 00002189
@@ -469,33 +469,33 @@
 00000a98
 000025be
 00000574
-0000fb8b
+0000fb8a
 0000e882
 00003374
 00001826
 0000f422
-00004b8f
+00004b8e
 0000e80d
 00002a09
-0000ee05
+0000ee04
 0000f60f
 00000265
 0000c836
 00000051
 0000227f
 000011c4
-00001807
+00001806
 000031fb
 0000096e
 0000051b
-00003385
+00003384
 0000fa89
 00002847
 00000e5c
 000024c3
 0000056c
 000032aa
-00002cb9
+00002cb8
 000026b2
 0000ed5b
 00000374
@@ -523,12 +523,12 @@
 00001732
 0000f568
 000017aa
-00001f93
+00001f92
 00004246
 00002084
 000048f4
 00001bfa
-00001b61
+00001b60
 0000189a
 00002749
 000051ad
@@ -542,7 +542,7 @@
 0000fc0c
 00000f7c
 000017ea
-0000ef3f
+0000ef3e
 0000feed
 000009c1
 0000100f
@@ -553,7 +553,7 @@
 000039bb
 0000fd15
 0000f1cc
-00002b05
+00002b04
 00000ab8
 000046b4
 00002d74
@@ -583,7 +583,7 @@
 000015de
 00001438
 0000338e
-000027f3
+000027f2
 0000ee05
 0000fed6
 00000192
@@ -614,7 +614,7 @@
 0000f0cd
 00000f5b
 000024b8
-0000456f
+0000456e
 0000bab6
 00000929
 00003c09
@@ -625,13 +625,13 @@
 00003147
 00001e65
 00000f1c
-00002f7d
+00002f7c
 00001f8c
 000032c2
 000068a7
 000030bb
 0000d240
-00003b11
+00003b10
 0000280e
 000027a5
 00000a7f
@@ -641,14 +641,14 @@
 0000197f
 0000e04f
 0000d191
-00000fe5
+00000fe4
 00003f97
 00000697
 000007a5
 0000f824
 000015b1
-00001dd9
-00003aa9
+00001dd8
+00003aa8
 00000c51
 00000913
 000003b4
@@ -657,14 +657,14 @@
 00006204
 000067c9
 000043b3
-000030ef
+000030ee
 00002d37
 00001195
 000044e8
 00002a67
 00003c4b
 0000f920
-0000090f
+0000090e
 000035e0
 00003587
 00003ad8
@@ -695,7 +695,7 @@
 00004736
 0000035e
 0000f637
-00000aad
+00000aac
 00005f0c
 00002373
 00000db1
@@ -717,7 +717,7 @@
 00002130
 0000fee2
 000010a6
-0000dad1
+0000dad0
 0000e4ee
 00003046
 0000ecf1
@@ -734,7 +734,7 @@
 000021b2
 000008db
 0000182c
-0000092b
+0000092a
 0000f688
 00002517
 0000180a
@@ -743,14 +743,14 @@
 000016f3
 0000efac
 0000eb03
-0000165b
+0000165a
 000017d1
 000022cb
 00001853
 0000fa09
 00002c32
 0000ff96
-00000d55
+00000d54
 00005ebe
 000011b7
 00000f02
@@ -764,14 +764,14 @@
 00000977
 000040f0
 00004257
-00000561
+00000560
 00001b0f
 0000f2aa
 0000f220
 000041b1
 00003ac2
 00000615
-0000f31d
+0000f31c
 00002e08
 0000e074
 00000aff
@@ -788,7 +788,7 @@
 000016c5
 000027bd
 00001354
-0000ec65
+0000ec64
 00001d3e
 00001736
 00001ee5
@@ -820,7 +820,7 @@
 0000dfbd
 00000436
 0000080a
-000010cd
+000010cc
 00003dfa
 00001814
 0000f8f2
@@ -854,14 +854,14 @@
 000034b2
 000034e9
 00000ecb
-00001a71
+00001a70
 00001148
 00003542
 0000081c
 00002bea
 0000eef6
 0000e997
-00000bd7
+00000bd6
 000000da
 0000fac4
 0000dfab
@@ -879,7 +879,7 @@
 000015f3
 0000ec1c
 00002d17
-000032dd
+000032dc
 000013ee
 0000110a
 00003313
@@ -905,13 +905,13 @@
 00003e50
 0000ee33
 0000d6f3
-0000f23f
+0000f23e
 0000131f
 00001103
 00001f25
 00002613
 0000334b
-00002069
+00002068
 000015a6
 00004300
 00002be6
@@ -926,8 +926,8 @@
 00000e4b
 0000f302
 0000db69
-000000c5
-0000fdbd
+000000c4
+0000fdbc
 0000f6de
 0000fa99
 000014a5
@@ -969,7 +969,7 @@
 0000067a
 00001979
 0000ee92
-00000c9b
+00000c9a
 0000ec77
 0000ff28
 0000e041
@@ -1003,7 +1003,7 @@
 00001b75
 0000ec0b
 0000ddae
-0000daaf
+0000daae
 00000f0b
 0000ef01
 00000ecf
@@ -1015,7 +1015,7 @@
 0000ff30
 00001053
 00001f93
-0000f96f
+0000f96e
 0000eb8f
 0000007e
 0000eaff
@@ -1025,7 +1025,7 @@
 000005cd
 0000155f
 00005675
-000013cf
+000013ce
 0000fa56
 00004ab5
 00000cd1
@@ -1056,14 +1056,14 @@
 00002ebd
 00002f09
 00001060
-00002f93
+00002f92
 0000007e
 000037ee
 00001656
 00001e54
 000033dc
 0000e2e4
-0000ece5
+0000ece4
 0000f725
 0000f360
 0000fca9
@@ -1074,7 +1074,7 @@
 0000f083
 0000fa88
 0000f3ab
-0000efed
+0000efec
 0000e087
 0000ebc4
 0000d506
@@ -1088,7 +1088,7 @@
 00000c57
 00001ca7
 000023f6
-00000e53
+00000e52
 0000228e
 0000fdfc
 0000d1ed
@@ -1096,7 +1096,7 @@
 000028cb
 0000fcf9
 0000cce5
-0000e6af
+0000e6ae
 0000fb38
 0000f768
 0000070b
@@ -1116,12 +1116,12 @@
 00002528
 0000e5d6
 0000f2c5
-0000eb53
-0000e28d
+0000eb52
+0000e28c
 0000463a
 0000424f
 000005b3
-0000f749
+0000f748
 00000100
 000000e8
 00001fa4
@@ -1183,7 +1183,7 @@
 000002fd
 0000b5fb
 00007fff
-0000fa23
+0000fa22
 0000e500
 0000f135
 0000f3e5
@@ -1199,12 +1199,12 @@
 0000d351
 0000f2d3
 0000f124
-0000eacd
+0000eacc
 0000fd48
 0000f780
 0000fcb6
 0000f6df
-000017e3
+000017e2
 0000d8aa
 0000cb0a
 0000daa3
@@ -1223,25 +1223,25 @@
 0000e77b
 0000fc6f
 00003b2a
-0000edb9
+0000edb8
 0000d1ec
 00001791
-00001bab
+00001baa
 0000d979
 0000e427
 0000f01b
 0000de8b
 0000eace
-0000ed93
+0000ed92
 0000069b
 00001fc6
 00002710
 00001123
 0000dc65
-0000ba49
+0000ba48
 0000e2e6
 0000f588
-00000389
+00000388
 0000efd0
 0000110c
 0000083e
@@ -1252,13 +1252,13 @@
 00000ae0
 0000f544
 0000dd42
-0000e3e3
+0000e3e2
 0000ef64
 00002aa3
 0000ed57
 0000d472
 00001654
-00001687
+00001686
 0000f0d1
 00000e32
 00001bfc
@@ -1269,7 +1269,7 @@
 00002eca
 00002541
 00000baa
-0000ddfb
+0000ddfa
 0000bd4b
 0000db42
 0000e3fa
@@ -1278,7 +1278,7 @@
 00000663
 0000fac0
 0000006b
-000048ab
+000048aa
 0000ca05
 0000e482
 0000172e
@@ -1304,7 +1304,7 @@
 0000d27e
 0000cc06
 0000c5d9
-0000d3a9
+0000d3a8
 0000ee74
 0000ffaf
 00002fe1
@@ -1326,7 +1326,7 @@
 0000b9ed
 0000d6eb
 0000f6eb
-0000eded
+0000edec
 0000fa2f
 0000f463
 0000f960
@@ -1349,7 +1349,7 @@
 0000ee66
 000014e2
 0000ebac
-0000eadb
+0000eada
 00004280
 000031bf
 0000cf9e
@@ -1361,11 +1361,11 @@
 00000bb0
 00000559
 00002508
-00002851
+00002850
 00001f2e
 0000fdc2
 000000eb
-0000d0e9
+0000d0e8
 0000fe91
 0000ed1c
 0000df3c
@@ -1375,9 +1375,9 @@
 00001fd5
 0000d86b
 00002b41
-0000f5a5
+0000f5a4
 000003d1
-0000ec63
+0000ec62
 00001b46
 00001381
 0000f657
@@ -1394,7 +1394,7 @@
 0000e177
 0000095b
 0000f1c6
-00000cf5
+00000cf4
 0000faea
 00000e33
 0000e52e
@@ -1402,7 +1402,7 @@
 0000f1b6
 0000ef20
 0000ce50
-0000f34f
+0000f34e
 0000f460
 0000d9c7
 00000089
@@ -1419,7 +1419,7 @@
 0000342e
 00000260
 0000ca67
-0000d39f
+0000d39e
 0000f8cd
 0000d6a4
 0000faed
@@ -1433,7 +1433,7 @@
 0000ea3a
 0000fafa
 0000ea6b
-0000e2f1
+0000e2f0
 0000e819
 0000086e
 0000f65d
@@ -1455,7 +1455,7 @@
 00000f25
 00001573
 0000f9ca
-0000008f
+0000008e
 0000e518
 0000f306
 0000f13e
@@ -1463,12 +1463,12 @@
 00000d6f
 0000f270
 0000ff86
-00000e91
+00000e90
 0000f1c2
 000016eb
 0000e01d
 0000f327
-0000eddd
+0000eddc
 00000c8d
 0000f793
 000018c8
@@ -1505,7 +1505,7 @@
 0000fbc4
 00001338
 00002124
-000046a1
+000046a0
 000017a8
 00002a43
 0000065a
@@ -1523,7 +1523,7 @@
 0000c08f
 0000cf7c
 0000d960
-0000dbb1
+0000dbb0
 0000ec42
 00001a82
 000047b6
@@ -1554,7 +1554,7 @@
 0000358a
 00002e06
 000033e9
-00004557
+00004556
 000021c6
 00001d95
 00001536
@@ -1563,7 +1563,7 @@
 00003020
 00001285
 000013b4
-0000f585
+0000f584
 0000304c
 00003275
 00001a17
@@ -1591,10 +1591,10 @@
 0000140e
 0000aac7
 0000e107
-00000b15
+00000b14
 0000ebf6
 0000041b
-00000c39
+00000c38
 00004156
 00004f8d
 000018df
@@ -1607,7 +1607,7 @@
 0000f682
 0000e4e3
 00001721
-00001d0d
+00001d0c
 0000d83f
 00000145
 0000f8a3
@@ -1618,12 +1618,12 @@
 0000fedd
 0000fe71
 00001681
-0000069d
+0000069c
 00000971
 0000ff59
 0000e7b3
 000003ae
-00002b4d
+00002b4c
 0000e810
 0000f005
 0000f296
@@ -1638,7 +1638,7 @@
 00000557
 00000a19
 00000d18
-000070fb
+000070fa
 0000037c
 000046cb
 0000141e
@@ -1678,8 +1678,8 @@
 0000f24e
 0000dca0
 00001e96
-000005c5
-00000315
+000005c4
+00000314
 0000ecd1
 0000cb4a
 0000d182
@@ -1697,7 +1697,7 @@
 000031b1
 0000205a
 000053a6
-00002b97
+00002b96
 0000065d
 000025ce
 0000ce0f
@@ -1710,7 +1710,7 @@
 00001a1f
 0000df5d
 00000c4b
-0000f8b9
+0000f8b8
 0000e0a6
 0000da90
 0000d450
@@ -1742,9 +1742,9 @@
 00000b87
 0000cd6b
 0000015b
-000017d3
+000017d2
 0000e0fb
-0000da1d
+0000da1c
 0000bb59
 0000f5df
 0000faf7
@@ -1754,7 +1754,7 @@
 00000e2e
 0000e1d1
 0000d94b
-00001765
+00001764
 0000c416
 0000eaa1
 000009bc
@@ -1765,7 +1765,7 @@
 00003472
 000048bc
 0000ffa3
-00001ac9
+00001ac8
 00002756
 0000188b
 00000f67
@@ -1775,7 +1775,7 @@
 00000e34
 00003cd2
 000054f1
-0000110d
+0000110c
 00001a5d
 0000f7d4
 00000a64
@@ -1801,7 +1801,7 @@
 0000205b
 0000eb2c
 0000f3af
-000010b7
+000010b6
 0000e835
 0000e6ff
 0000e986
@@ -1816,7 +1816,7 @@
 000001a6
 0000e6f2
 00001f63
-0000e945
+0000e944
 0000fdcc
 0000052a
 0000f6cc
@@ -1849,7 +1849,7 @@
 0000e135
 00000c06
 0000d4d1
-00000bcf
+00000bce
 00002fe9
 0000f415
 0000fcad
@@ -1862,8 +1862,8 @@
 00003aa0
 00000344
 0000188f
-00003e01
-0000e3af
+00003e00
+0000e3ae
 0000d553
 0000f9fc
 0000da2a
@@ -1879,7 +1879,7 @@
 0000f78a
 0000c098
 0000d4e7
-00001fe3
+00001fe2
 000000b5
 0000e606
 00003dc9
@@ -1891,7 +1891,7 @@
 00002644
 0000388d
 000016d7
-0000f0eb
+0000f0ea
 00000533
 00003222
 0000443f
@@ -1902,8 +1902,8 @@
 0000318c
 00000bc1
 00003690
-0000140f
-0000115f
+0000140e
+0000115e
 000004cb
 0000fa6a
 000010c0
@@ -1920,14 +1920,14 @@
 00000471
 00001200
 00001dbb
-0000f7a9
+0000f7a8
 0000160c
-0000facd
-000029e5
+0000facc
+000029e4
 0000c528
 000011de
 00003cde
-00000407
+00000406
 000022a3
 00002dbd
 00000561
@@ -1958,7 +1958,7 @@
 0000c850
 0000021f
 00001728
-0000dc15
+0000dc14
 0000dd92
 0000f016
 00001700
@@ -2001,7 +2001,7 @@
 0000355d
 00002976
 000021d8
-00001ac1
+00001ac0
 0000153d
 00002f1c
 0000103f
@@ -2024,19 +2024,19 @@
 0000f1c7
 0000cea2
 000030a6
-00000dff
+00000dfe
 0000f278
 0000f76c
 0000f081
-0000ed3f
-0000042b
+0000ed3e
+0000042a
 0000c902
 00000791
 0000ff52
 00000609
 00001614
 0000fd58
-00000fd3
+00000fd2
 0000168f
 0000110f
 0000c7f5
@@ -2046,7 +2046,7 @@
 0000154a
 0000ea25
 0000459a
-0000f07d
+0000f07c
 000001f5
 00000f7f
 00001041
@@ -2060,7 +2060,7 @@
 0000237c
 00000c78
 00001c04
-0000179b
+0000179a
 00001ed3
 00002a8d
 000033a4
@@ -2078,13 +2078,13 @@
 00002474
 000010ab
 00002844
-0000ed6f
+0000ed6e
 0000d8ba
 00000e09
 0000338c
 00000b7e
 0000ce3b
-0000196d
+0000196c
 0000311d
 00003883
 0000310b
@@ -2100,7 +2100,7 @@
 00003ae2
 00000d06
 00002f20
-000042ab
+000042aa
 00002e4f
 00001cda
 0000ebe4
@@ -2117,7 +2117,7 @@
 00000d15
 0000e4a5
 0000274b
-00000cab
+00000caa
 0000115c
 0000219f
 00003572
@@ -2133,7 +2133,7 @@
 00001453
 00000716
 000053e2
-00003deb
+00003dea
 00001347
 0000fbd1
 0000f6a2
@@ -2168,7 +2168,7 @@
 0000e3bc
 00001c43
 00003b61
-00001721
+00001720
 00001c1d
 0000fd9d
 00000ad2
@@ -2178,7 +2178,7 @@
 0000d783
 0000e583
 0000080c
-00001189
+00001188
 0000fef1
 00001e97
 0000f545
@@ -2187,7 +2187,7 @@
 00002d9b
 000027d3
 0000cd37
-0000d78d
+0000d78c
 0000efec
 0000f4a8
 00003ae5
@@ -2203,7 +2203,7 @@
 000018db
 00003f9e
 0000f9b4
-000015f7
+000015f6
 000007f9
 0000cee1
 00000103
@@ -2233,7 +2233,7 @@
 00003c2c
 00004e70
 00004adb
-000029fb
+000029fa
 00000a0a
 0000235e
 0000e75c
@@ -2249,7 +2249,7 @@
 00000a0c
 00003281
 00001d8f
-0000229f
+0000229e
 00000ec7
 00001313
 000024a9
@@ -2257,7 +2257,7 @@
 00004c31
 0000e448
 00002d9f
-000023b9
+000023b8
 0000ee74
 000034d8
 0000067c
@@ -2266,12 +2266,12 @@
 00004b36
 0000fe34
 00006585
-00003ba3
+00003ba2
 0000f99f
 0000074b
 0000cb36
 0000e961
-0000d75b
+0000d75a
 0000f924
 0000ef40
 00001fec
@@ -2283,8 +2283,8 @@
 00001163
 000031d3
 00002569
-00001199
-000013fb
+00001198
+000013fa
 0000f0d6
 0000218c
 0000c0fe
@@ -2295,21 +2295,21 @@
 000019fb
 00002a7d
 00001221
-00002707
+00002706
 000037c9
-00001d55
+00001d54
 00002f5c
 00004f99
 0000f9fa
 0000ddbe
 0000fc1b
 0000f32e
-00002773
+00002772
 00001734
 0000e430
 00003d97
 00001510
-0000fb75
+0000fb74
 0000c663
 0000f044
 0000df87
@@ -2322,10 +2322,10 @@
 00000856
 000065c5
 000051e7
-00000f75
+00000f74
 000044e7
 0000f64f
-0000f8a1
+0000f8a0
 00000017
 000012ad
 00001d5d
@@ -2352,7 +2352,7 @@
 0000eb59
 00002bee
 0000c405
-00001597
+00001596
 000016da
 0000f243
 00002ec2
@@ -2365,11 +2365,11 @@
 00002888
 00005a9a
 00000c31
-0000f89b
+0000f89a
 0000e881
 00001d78
 00001d5b
-00002a31
+00002a30
 00000e10
 000012b5
 00000be6
@@ -2398,7 +2398,7 @@
 00002541
 00002789
 0000f7f6
-0000070f
+0000070e
 0000e711
 000049d3
 0000ea21
@@ -2421,7 +2421,7 @@
 0000452a
 00002010
 0000c2d3
-0000dcbb
+0000dcba
 00002c31
 00003434
 00001580
@@ -2547,9 +2547,9 @@
 000013d4
 00002f64
 0000658c
-0000528d
+0000528c
 0000137d
-0000f4bb
+0000f4ba
 00000860
 0000e6c7
 0000087b
@@ -2564,7 +2564,7 @@
 0000074c
 0000c315
 0000f19c
-0000ebbd
+0000ebbc
 000023b3
 0000d33b
 0000e68c
@@ -2606,7 +2606,7 @@
 0000206b
 00002068
 0000f5ca
-0000f2cd
+0000f2cc
 0000f41b
 00000314
 00000872
@@ -2643,7 +2643,7 @@
 000017c5
 00000430
 0000cc7d
-0000ded7
+0000ded6
 0000ba9b
 00000b0d
 0000d604
@@ -2658,7 +2658,7 @@
 0000f38d
 00001937
 0000ed5c
-0000f9a7
+0000f9a6
 000041db
 00000060
 000002d2
@@ -2674,7 +2674,7 @@
 0000102c
 000008cf
 0000ed3f
-0000e983
+0000e982
 000013ae
 0000b56c
 00009df8
@@ -2718,7 +2718,7 @@
 0000facd
 0000f764
 0000fa61
-0000edad
+0000edac
 0000bf4c
 00000ba0
 0000f766
@@ -2736,7 +2736,7 @@
 0000f2f8
 000006c9
 0000f3a5
-0000ce9b
+0000ce9a
 0000d78f
 00000700
 0000d264
@@ -2748,7 +2748,7 @@
 0000258d
 0000435f
 0000123a
-0000ebc3
+0000ebc2
 0000222e
 0000fe69
 0000d80b
@@ -2784,7 +2784,7 @@
 00000260
 00000246
 0000e30d
-0000e5e3
+0000e5e2
 000004e4
 00001de3
 0000fa61
@@ -2798,13 +2798,13 @@
 0000b1e0
 0000c45e
 0000f8cc
-0000fe4f
+0000fe4e
 0000ea6b
 0000bd00
 0000cff3
 0000e571
 0000c9f2
-0000ea65
+0000ea64
 0000f8a9
 00002bef
 0000fe2e
@@ -2825,7 +2825,7 @@
 00001ba0
 00000e0b
 000009e7
-0000121f
+0000121e
 0000dcf6
 0000becd
 0000e4ca
@@ -2842,7 +2842,7 @@
 0000f6c6
 0000f69a
 0000b2a4
-00001407
+00001406
 00000e00
 0000cf92
 00001271
@@ -2884,10 +2884,10 @@
 0000e916
 0000ec9c
 00001285
-0000d30d
+0000d30c
 0000cd2a
-0000e30f
-0000efcb
+0000e30e
+0000efca
 00001cf4
 000046fb
 0000dd17
@@ -2912,19 +2912,19 @@
 0000eec3
 0000fa23
 0000b943
-0000fdc5
+0000fdc4
 0000f09d
 0000eb5b
 0000defd
-0000cc83
+0000cc82
 0000fee7
 0000e59b
 0000db83
 0000cd41
-0000273f
+0000273e
 0000dbf6
 0000e19a
-000029b9
+000029b8
 0000307b
 000033d3
 00003ec9
@@ -2937,7 +2937,7 @@
 0000d61c
 0000faed
 0000d89b
-0000eebd
+0000eebc
 0000ca71
 0000db9c
 000001cc
@@ -2961,13 +2961,13 @@
 0000e927
 000012ff
 00000a15
-0000f377
+0000f376
 0000e715
 000000cf
 0000bcb2
 0000e35f
 0000dd0c
-0000faf3
+0000faf2
 0000be6b
 0000c65c
 0000d78b
@@ -2976,7 +2976,7 @@
 0000da44
 0000ee67
 000015e1
-00000a07
+00000a06
 0000fe97
 0000e8a4
 0000bcac
@@ -3162,7 +3162,7 @@
 0000f317
 0000e058
 00000917
-00001c6d
+00001c6c
 0000eafe
 000002be
 00000dfa
@@ -3207,10 +3207,10 @@
 000007fb
 0000edb7
 0000b114
-0000d867
+0000d866
 0000e85b
 0000ec9c
-00001507
+00001506
 000031f8
 00000cd3
 000021f4
@@ -3286,18 +3286,18 @@
 0000d173
 0000e1f8
 0000f3ec
-0000ee0d
+0000ee0c
 00002d98
 0000eca8
 0000f2fa
 000005e7
 00000d16
 000025e4
-00000fef
+00000fee
 0000d576
 0000ba54
 000007ca
-0000e40b
+0000e40a
 0000f6f8
 0000ec31
 00001b6a
@@ -3324,7 +3324,7 @@
 00002e6b
 0000fe13
 000016a0
-00000261
+00000260
 00001772
 0000059a
 0000defd
@@ -3347,12 +3347,12 @@
 00000062
 00003c0e
 00000e46
-0000fddf
+0000fdde
 0000e8c0
 0000100a
 00001095
 00001b4d
-0000f617
+0000f616
 000008e3
 00003071
 00001c7e
@@ -3367,7 +3367,7 @@
 0000fe2e
 00001db9
 00003101
-0000295d
+0000295c
 0000ea42
 0000125d
 00004ab4
@@ -3394,14 +3394,14 @@
 00000b9a
 00000700
 0000f0ec
-0000e1f7
+0000e1f6
 000013fd
-0000ec7d
+0000ec7c
 000033da
 0000e6e8
 0000f4c6
 000050bf
-000027cf
+000027ce
 000021ae
 0000df4a
 00009f4a
@@ -3423,10 +3423,10 @@
 00000b54
 00000f11
 0000f17b
-00001f57
+00001f56
 0000d941
 0000fe25
-000028ab
+000028aa
 0000fbcd
 000008ee
 00001b23
@@ -3481,7 +3481,7 @@
 0000bccc
 00000685
 0000fe4e
-00001a73
+00001a72
 00002206
 00002f51
 0000ee25
@@ -3548,7 +3548,7 @@
 00000c52
 00000a78
 0000da85
-00000b6b
+00000b6a
 0000fba8
 0000f8c9
 0000cd2f
@@ -3567,14 +3567,14 @@
 00002343
 000014d7
 0000e7dc
-00001ae3
+00001ae2
 0000f78c
 0000e13c
-0000cd9d
+0000cd9c
 0000e353
 00000210
 0000083f
-00000bd9
+00000bd8
 000005cf
 00001338
 00000354
@@ -3598,7 +3598,7 @@
 00003169
 0000e0f3
 0000ffed
-0000bd33
+0000bd32
 0000bd44
 0000ec88
 00004347
@@ -3621,8 +3621,8 @@
 0000df8d
 0000fadb
 00000b4b
-0000468b
-000027a7
+0000468a
+000027a6
 00000846
 00002eb8
 00000923
@@ -3647,7 +3647,7 @@
 000005d4
 0000f1ea
 0000e99d
-0000e671
+0000e670
 0000ea6b
 0000ca12
 0000e010
@@ -3659,7 +3659,7 @@
 000057fa
 00000e27
 00001c60
-0000f13f
+0000f13e
 000029f4
 000013c4
 000014b4
@@ -3670,14 +3670,14 @@
 0000fb37
 00000b91
 0000246a
-000025d3
+000025d2
 00000440
 0000fc67
 0000de98
 0000d374
 0000e246
 0000ca45
-0000fc5f
+0000fc5e
 0000133f
 0000c668
 0000e696
@@ -3723,14 +3723,14 @@
 0000ea1d
 0000384c
 00000d91
-000022c9
+000022c8
 00003702
 000035ff
 0000267a
 00002123
 0000088b
 00005698
-00001667
+00001666
 0000e56e
 000032d4
 0000e21b
@@ -3746,7 +3746,7 @@
 00001ea9
 00000dbd
 0000d210
-000001fb
+000001fa
 0000ebb3
 0000189c
 0000ddb6
@@ -3809,16 +3809,16 @@
 00009a53
 0000e51e
 0000e8bb
-0000e515
+0000e514
 0000fd8a
-000023f3
+000023f2
 00000dbf
 000031a3
 00000811
 0000e47b
 0000faca
 0000fc8b
-0000cfb9
+0000cfb8
 0000ee96
 0000f6c6
 0000d739
@@ -3835,7 +3835,7 @@
 0000322a
 000021bf
 000024fb
-00000d1b
+00000d1a
 0000da42
 0000e932
 0000fe87
@@ -3854,7 +3854,7 @@
 0000be96
 0000b0e8
 0000916c
-0000ba17
+0000ba16
 0000e161
 0000ce02
 0000aaa6
@@ -3863,7 +3863,7 @@
 0000e65a
 0000fbc5
 00000909
-00000e3f
+00000e3e
 00001d53
 00002136
 00000d9f
@@ -3901,14 +3901,14 @@
 0000fba2
 00003046
 0000ac65
-0000f4f9
+0000f4f8
 0000dce0
 00001bb8
-0000d08d
+0000d08c
 0000e7e7
 0000ca75
 0000d2b9
-000036c5
+000036c4
 0000e56b
 0000c354
 0000ef49
@@ -3916,7 +3916,7 @@
 00000ac3
 00000efa
 0000f63b
-0000e599
+0000e598
 0000d840
 0000f661
 0000f838
@@ -3966,8 +3966,8 @@
 0000d0e4
 00009ea6
 00001571
-0000e0e9
-0000b5e5
+0000e0e8
+0000b5e4
 000016be
 000008f8
 0000e96b
@@ -3977,7 +3977,7 @@
 0000b3ac
 0000fa5d
 00000f77
-0000178b
+0000178a
 000004f4
 0000f340
 00003d9b
@@ -4027,7 +4027,7 @@
 0000eba7
 0000e444
 0000bb8c
-0000c7fb
+0000c7fa
 0000deb1
 0000f316
 0000d6c0
@@ -4057,14 +4057,14 @@
 0000130c
 0000e32e
 0000eae3
-0000dce7
+0000dce6
 0000cd43
 0000b0cf
 0000f295
 000022c2
 000015b4
 0000d853
-0000087b
+0000087a
 00001397
 0000ad71
 0000ecd6
@@ -4095,12 +4095,12 @@
 00000cf8
 00000bd4
 0000cc3d
-00000847
+00000846
 0000191c
 00000226
 0000d2e1
 0000017b
-0000c833
+0000c832
 000003bf
 00002fa5
 00000cc3
@@ -4121,11 +4121,11 @@
 000012de
 0000ce25
 0000ce56
-0000da11
+0000da10
 0000e8ec
 0000d7b4
-0000f4ff
-0000250b
+0000f4fe
+0000250a
 0000e60c
 0000eb39
 0000eaa3
@@ -4139,7 +4139,7 @@
 0000db3b
 0000f86a
 000009ac
-0000bbe5
+0000bbe4
 0000b806
 0000cac3
 0000b6e3
@@ -4177,22 +4177,22 @@
 0000dc04
 0000c814
 0000cd24
-0000eded
+0000edec
 0000f562
 0000d81f
-00009a2d
+00009a2c
 0000c7eb
-00001e85
+00001e84
 000000a3
 0000e256
-0000f987
+0000f986
 0000d68f
 0000f055
 0000c066
 0000fb95
 00002a6c
 0000b5aa
-0000af1f
+0000af1e
 00009f4c
 000001bc
 000029b1
@@ -4229,14 +4229,14 @@
 00001d17
 0000de8a
 0000051b
-0000e0d7
+0000e0d6
 0000eab0
 0000e3be
 0000e75f
-00001bab
+00001baa
 0000df9f
 0000dde5
-0000cf19
+0000cf18
 0000ccc8
 0000d94d
 0000e09a
@@ -4250,13 +4250,13 @@
 000019b0
 0000e045
 000012f0
-0000ed69
+0000ed68
 0000f7db
 0000f3e6
 00008c99
 00000722
 0000dbc3
-0000e19b
+0000e19a
 0000cfb0
 0000ef54
 000010e6
@@ -4272,7 +4272,7 @@
 0000b962
 0000f4ee
 0000e6c5
-0000f61b
+0000f61a
 0000d751
 0000e7da
 0000e3ea
@@ -4282,7 +4282,7 @@
 00000ed0
 0000e1b9
 0000f5c3
-00001a2b
+00001a2a
 0000cce6
 0000da32
 0000ca09
@@ -4296,7 +4296,7 @@
 0000bab7
 0000f66f
 0000b4c3
-0000f8ab
+0000f8aa
 00001c3c
 0000fe5c
 0000ee0c
@@ -4305,7 +4305,7 @@
 00000c4d
 0000ea37
 00000559
-0000dbe3
+0000dbe2
 0000c92b
 0000bcf8
 0000ee84
@@ -4373,19 +4373,19 @@
 0000b768
 00008239
 0000957a
-0000e0e9
+0000e0e8
 0000ddd2
 0000f587
 00000309
 0000ff16
 0000fe28
-0000f3c3
+0000f3c2
 0000ef9c
 0000c251
 00000285
 0000ca54
 0000e45d
-00000111
+00000110
 0000e3ae
 0000db0d
 0000e6d0
@@ -4400,7 +4400,7 @@
 0000ce25
 00001ad5
 0000f8be
-00001be5
+00001be4
 0000f1d1
 0000e8a4
 0000da54
@@ -4412,7 +4412,7 @@
 000000b6
 0000db34
 0000d39d
-0000f503
+0000f502
 0000c5c8
 0000e382
 0000e5ef
@@ -4448,7 +4448,7 @@
 0000c2f6
 0000fdbd
 0000e2f9
-0000d40b
+0000d40a
 0000bbbe
 0000fd57
 0000f300
@@ -4479,7 +4479,7 @@
 0000d5de
 0000d3e8
 00002c7b
-0000de27
+0000de26
 0000c98c
 0000f0b0
 0000c292
@@ -4487,14 +4487,14 @@
 00002078
 0000d0b1
 0000e307
-0000dbd3
+0000dbd2
 0000d5ef
 0000f11f
-0000c75d
+0000c75c
 0000ed33
 0000e619
 0000f38f
-0000c319
+0000c318
 0000bbbe
 0000e312
 00000b9a
@@ -4515,7 +4515,7 @@
 0000cc28
 0000aece
 0000de5b
-00000f41
+00000f40
 00004450
 000007b0
 0000e079
@@ -4529,7 +4529,7 @@
 0000e44b
 0000d05b
 0000cdb8
-0000e097
+0000e096
 0000ca88
 0000b621
 0000be34
@@ -4540,7 +4540,7 @@
 000009e4
 0000f3eb
 0000f3a4
-0000ba73
+0000ba72
 00000fa0
 0000ea60
 0000008b
@@ -4548,13 +4548,13 @@
 0000d127
 0000f041
 0000e06f
-00002b6d
+00002b6c
 00001619
 00000452
 0000d4ea
 0000c329
-0000e51f
-0000115b
+0000e51e
+0000115a
 0000d0ec
 0000e410
 0000f858
@@ -4580,7 +4580,7 @@
 0000e21b
 0000ebab
 00001adf
-0000e21f
+0000e21e
 00000d40
 00004e8f
 0000062d
@@ -4595,13 +4595,13 @@
 0000e8c0
 0000ba55
 00009afe
-0000b859
+0000b858
 0000cbad
 0000e1ed
 00000c48
 0000ed0f
 0000d7d6
-0000f3fd
+0000f3fc
 0000024f
 0000f07d
 0000d4f4
@@ -4623,7 +4623,7 @@
 00001b45
 000020f4
 00000ab3
-0000fe87
+0000fe86
 0000dee4
 00001d30
 00001245
@@ -4655,13 +4655,13 @@
 0000f1d7
 0000b5a4
 0000e4be
-0000df1b
+0000df1a
 000003ad
 0000f863
 0000ebfb
 0000f662
 00001cd1
-00002b2d
+00002b2c
 00001c1b
 00000020
 0000f16e
@@ -4687,7 +4687,7 @@
 0000e6c6
 00008436
 0000c806
-0000def3
+0000def2
 0000cc2e
 0000dcd1
 0000f892
@@ -4696,7 +4696,7 @@
 000027d6
 000027f2
 0000d291
-00000b67
+00000b66
 00001641
 0000ddfd
 0000c877
@@ -4713,7 +4713,7 @@
 0000f97f
 00002d5a
 0000d3c6
-0000d32b
+0000d32a
 0000f048
 0000f681
 0000c608
@@ -4724,19 +4724,19 @@
 0000b5b0
 0000e813
 000003a8
-0000f115
+0000f114
 00001179
 00003bf1
-0000f611
+0000f610
 0000fcd8
 0000131b
 0000da5e
 0000edd0
-0000d2cd
+0000d2cc
 000000c3
 0000e885
 0000de3f
-0000efb3
+0000efb2
 0000f840
 00000283
 00002de1
@@ -4752,12 +4752,12 @@
 0000f748
 0000b3d4
 0000a5d9
-0000d735
+0000d734
 0000cdc9
 0000e1b2
 00002ca1
 0000fbf7
-0000e017
+0000e016
 000011bc
 0000148e
 0000f4e7
@@ -4784,9 +4784,9 @@
 00002b73
 0000d323
 0000bc4f
-00000467
+00000466
 0000e437
-00000ea3
+00000ea2
 000041b1
 0000fd39
 00000b4e
@@ -4804,7 +4804,7 @@
 00001056
 000013b3
 00000d1d
-0000d13b
+0000d13a
 00000b31
 00000d5e
 00001749
@@ -4877,8 +4877,8 @@
 0000398e
 00002e8f
 0000332e
-00005bb3
-000004cd
+00005bb2
+000004cc
 0000f0c9
 0000376b
 000029bb
@@ -4902,7 +4902,7 @@
 00001341
 00002001
 00000037
-0000d453
+0000d452
 0000cf4b
 00002fdb
 0000f2f9
@@ -4911,14 +4911,14 @@
 0000372b
 00005e6a
 00000323
-0000eee5
+0000eee4
 0000367e
 000029a0
 00001ce2
 00000f1e
 0000ef74
 0000fdeb
-0000d51d
+0000d51c
 0000d453
 0000e899
 0000f877
@@ -4969,7 +4969,7 @@
 0000e1af
 0000c310
 0000ec10
-0000c4a1
+0000c4a0
 0000fb74
 00003349
 0000fb47
@@ -4987,30 +4987,30 @@
 0000e1b9
 0000e8f9
 0000d16c
-0000e893
+0000e892
 0000dace
 0000e0e4
 000022c6
 0000db8d
 00000941
 0000dcd1
-0000caa9
+0000caa8
 0000ce19
 00000aef
 0000ef0b
 000006e8
 0000f182
-0000ee35
+0000ee34
 0000c0e9
 0000f68c
 00001c65
 0000eb7f
 0000c7c4
 0000c47d
-0000ddb3
-0000cfa7
+0000ddb2
+0000cfa6
 0000db27
-00000df7
+00000df6
 000009ec
 0000ded3
 00002be8
@@ -5023,14 +5023,14 @@
 0000d2c0
 000006ae
 0000e184
-000009d1
+000009d0
 0000f523
 0000e869
 0000f68e
 0000eca6
 0000c964
 0000ebb9
-00001541
+00001540
 0000182d
 0000ea88
 00003caa
@@ -5041,7 +5041,7 @@
 0000bbd0
 0000d2bd
 0000c48c
-0000df03
+0000df02
 00000810
 00003df0
 0000216e
@@ -5063,12 +5063,12 @@
 0000f93a
 0000fa64
 00000297
-000011a7
+000011a6
 0000f0a5
 00002499
 00000274
 000014a2
-000006fb
+000006fa
 0000c90a
 0000ee2c
 0000e888
@@ -5090,14 +5090,14 @@
 00001e5a
 0000e18f
 00001aa3
-0000ffdf
+0000ffde
 00001ebb
-0000f6cf
+0000f6ce
 0000df77
 00000d68
 00001cca
 00001657
-0000f9b3
+0000f9b2
 00002d73
 00001c41
 00000349
@@ -5132,18 +5132,18 @@
 00001ac2
 0000358c
 00005675
-00003c0b
+00003c0a
 0000d63a
 0000fd4d
 00000280
-0000c1eb
+0000c1ea
 000028ca
 00004774
-00002a2f
+00002a2e
 0000f85b
 0000f5e7
 0000010b
-0000232b
+0000232a
 00001104
 0000fb3a
 0000d5f2
@@ -5181,7 +5181,7 @@
 0000ee12
 000003e9
 0000e486
-0000087d
+0000087c
 00002359
 00000509
 0000f58b
@@ -5195,13 +5195,13 @@
 0000081a
 0000eeae
 00000808
-0000f175
+0000f174
 0000dc05
 0000feae
 0000f921
 00001841
 000011b9
-0000e721
+0000e720
 0000c2ba
 0000f49d
 000004eb
@@ -5209,7 +5209,7 @@
 000029cf
 0000f6e9
 0000fea2
-0000fcfd
+0000fcfc
 000003c0
 0000f069
 0000cb7d
@@ -5239,7 +5239,7 @@
 000019cb
 0000430f
 0000ce0c
-0000ca45
+0000ca44
 0000ec4c
 00001ba5
 00001f6d
@@ -5257,9 +5257,9 @@
 0000fc6c
 0000bed0
 0000bd71
-00000c91
+00000c90
 0000f264
-0000e737
+0000e736
 0000074f
 0000f42d
 0000d366
@@ -5267,7 +5267,7 @@
 00001f28
 0000c903
 0000adce
-0000f73d
+0000f73c
 00000b3d
 0000f9c8
 0000a5b8
@@ -5290,7 +5290,7 @@
 0000eac6
 0000cfc3
 0000f122
-0000edb5
+0000edb4
 0000e458
 0000169b
 000009d9
@@ -5325,9 +5325,9 @@
 0000d9d4
 0000b645
 0000c46c
-0000b503
+0000b502
 0000e7ee
-0000d653
+0000d652
 0000f5ed
 0000eaf2
 0000ca5b
@@ -5349,7 +5349,7 @@
 0000f671
 0000d120
 000008ff
-0000d68f
+0000d68e
 0000232d
 000010a7
 0000eba0
@@ -5374,7 +5374,7 @@
 0000f3be
 000008b1
 00000548
-0000f877
+0000f876
 00000f6e
 0000dad8
 00002d07
@@ -5382,7 +5382,7 @@
 0000055c
 0000b44d
 0000e435
-00000d9f
+00000d9e
 00002dfd
 000014f8
 00002d07
@@ -5408,10 +5408,10 @@
 0000ef91
 0000fa19
 00000748
-0000f3b7
+0000f3b6
 00003032
 0000d68c
-0000ca57
+0000ca56
 0000e742
 0000102c
 000006cd
@@ -5425,7 +5425,7 @@
 000041b8
 0000301d
 00005045
-000041c7
+000041c6
 0000212c
 00002229
 0000fc49
@@ -5442,7 +5442,7 @@
 00002352
 0000e71b
 0000ce1e
-0000fd35
+0000fd34
 0000e4f8
 0000d47e
 000006d1
@@ -5481,7 +5481,7 @@
 0000d92a
 000010de
 00000956
-00000dcb
+00000dca
 0000e191
 0000e866
 00000667
@@ -5517,18 +5517,18 @@
 0000cb74
 0000e19e
 00000242
-0000188b
+0000188a
 0000e611
 000009ca
 00002365
 0000e0e5
 0000a0e3
 0000b647
-0000f2d7
+0000f2d6
 00005a5b
 00001afc
 0000f635
-000001cf
+000001ce
 0000c7e6
 0000f737
 0000b4e7
@@ -5550,17 +5550,17 @@
 00000d74
 00001230
 00003726
-00002cc7
+00002cc6
 00004be7
 00004a31
 00001d4c
 0000deb9
 0000e893
-00000d19
-00001e41
+00000d18
+00001e40
 00002e5b
 000009e2
-00000e43
+00000e42
 0000da09
 0000a3d9
 0000fec2
@@ -5570,7 +5570,7 @@
 00006d72
 0000e703
 0000d47d
-0000ddb3
+0000ddb2
 0000daf7
 00000c4c
 000005e3
@@ -5598,7 +5598,7 @@
 0000f8ad
 0000cda5
 0000d941
-00004daf
+00004dae
 000030f1
 00004393
 0000e4de
@@ -5634,7 +5634,7 @@
 0000e049
 000015ed
 0000baa6
-00001fb5
+00001fb4
 000005b0
 00001b5a
 000030ef
@@ -5667,7 +5667,7 @@
 00002f36
 0000f480
 0000d4a5
-00000b61
+00000b60
 0000f78d
 0000e1e9
 0000384b
@@ -5720,7 +5720,7 @@
 0000e712
 0000d41f
 0000da46
-0000fb0b
+0000fb0a
 0000f9de
 0000c3eb
 0000c74a
@@ -5741,11 +5741,11 @@
 0000e65a
 00000626
 0000fe75
-0000b8bf
+0000b8be
 00001113
 000001c1
 0000dfdf
-0000fdd1
+0000fdd0
 0000228c
 0000feaa
 0000f743
@@ -5830,14 +5830,14 @@
 00002107
 0000fdbd
 000083b0
-0000ea43
+0000ea42
 0000fd12
 0000124e
 0000f258
 00000660
 0000cc0f
 00000928
-0000e10b
+0000e10a
 0000dd16
 00000c84
 000003c6
@@ -5854,7 +5854,7 @@
 0000e717
 0000c24b
 000034a4
-00000181
+00000180
 0000d790
 0000e4c1
 0000ed74
@@ -5869,12 +5869,12 @@
 00004c75
 0000054e
 00002d96
-00000943
+00000942
 0000ea5c
 0000152e
 00001675
 0000023b
-00002db7
+00002db6
 00002203
 00000624
 0000e310
@@ -5886,7 +5886,7 @@
 0000094e
 0000d9cc
 000012c6
-0000077b
+0000077a
 00000ea2
 0000bf00
 000017c4
@@ -5894,7 +5894,7 @@
 0000e4cd
 000042e5
 0000b236
-0000d581
+0000d580
 0000f25a
 0000daef
 00000481
@@ -5904,26 +5904,26 @@
 0000071e
 0000f359
 00001e2b
-00001451
+00001450
 0000fafc
 0000fcf8
-0000f7e7
+0000f7e6
 0000fd9e
 0000e066
 00000317
-0000e155
+0000e154
 0000f286
 00003c22
 0000013f
 0000d07f
 0000041c
 0000ed04
-0000e273
+0000e272
 0000d1e1
 00000567
 0000eea1
 0000e97a
-00000a67
+00000a66
 0000f8c5
 0000a757
 00002152
@@ -5950,24 +5950,24 @@
 0000d40a
 0000e1da
 000034c5
-00000d43
+00000d42
 00000823
-0000bf4b
+0000bf4a
 0000e182
 00000cd4
 0000f6af
 0000ebbe
 0000d591
 0000015d
-0000cf85
+0000cf84
 0000e7cb
 0000fed6
 0000099d
 0000f840
 000038d0
-00000753
+00000752
 000014f6
-0000377b
+0000377a
 00003a52
 00001107
 00002138
@@ -5978,7 +5978,7 @@
 00001268
 00000a4d
 0000f842
-000008f3
+000008f2
 000000c2
 0000df51
 0000f637
@@ -5990,7 +5990,7 @@
 0000ff8a
 0000fc08
 0000d1f1
-0000c26f
+0000c26e
 0000045a
 000020cd
 0000f663
@@ -6000,13 +6000,13 @@
 0000da17
 00001dec
 0000237c
-00000ebf
+00000ebe
 0000fef5
 000014b8
 0000e4ae
 0000faff
 0000ffdf
-00000f1f
+00000f1e
 0000dd6a
 0000de13
 0000049c
@@ -6071,7 +6071,7 @@
 0000060b
 0000fc0c
 0000bb80
-0000c5b1
+0000c5b0
 0000e6a4
 00001eaf
 000002ff
@@ -6140,7 +6140,7 @@
 0000cfb1
 0000f9ba
 000020ac
-0000d6ed
+0000d6ec
 000015f5
 000020bf
 0000d7e3
@@ -6159,10 +6159,10 @@
 0000e8bb
 0000f201
 0000eb5d
-0000e835
+0000e834
 000005b7
 000001c9
-0000ee05
+0000ee04
 0000f109
 00000c53
 0000ecf3
@@ -6178,7 +6178,7 @@
 0000edc1
 0000e996
 0000e162
-0000e84b
+0000e84a
 0000f79a
 0000d890
 0000df59
@@ -6192,7 +6192,7 @@
 0000f3e8
 0000117b
 00000301
-0000f2d7
+0000f2d6
 00003a21
 00005099
 0000396b
@@ -6203,7 +6203,7 @@
 0000f569
 0000dce6
 000006b6
-0000ea19
+0000ea18
 0000dc8e
 0000159d
 00003b34
@@ -6219,7 +6219,7 @@
 0000c470
 0000170c
 00002bd2
-0000fd39
+0000fd38
 000037b5
 0000f003
 0000164e
@@ -6263,16 +6263,16 @@
 0000df8c
 00000f95
 00003607
-00001763
+00001762
 0000eff3
 00001698
 00001ebc
-0000df85
+0000df84
 0000f494
 0000ff3c
 0000fc8f
 0000077f
-0000fe9f
+0000fe9e
 0000e050
 000024bc
 00003f2c
@@ -6299,7 +6299,7 @@
 0000b709
 0000edfd
 00001d96
-0000108b
+0000108a
 0000024c
 0000eb43
 000019e3
@@ -6334,21 +6334,21 @@
 00003142
 00004a52
 0000cc78
-000024c7
+000024c6
 0000f61c
 0000fa43
 00000cc7
 00001072
 000024f8
 00000b72
-0000f991
+0000f990
 0000d8f4
 0000e8e6
 0000ceae
 0000d1dd
 0000c45c
 0000f565
-0000f505
+0000f504
 00002a9f
 0000e124
 00000334
@@ -6371,20 +6371,20 @@
 0000c9e0
 0000284c
 0000288c
-0000fdb3
+0000fdb2
 0000110c
 0000d718
-0000ebc5
+0000ebc4
 0000ed80
 0000fe88
 0000ef84
 0000bcd0
-0000db27
+0000db26
 0000d192
 0000170c
 0000c8e4
 0000ebe2
-0000dfb7
+0000dfb6
 0000a24e
 0000ce0a
 0000c6da
@@ -6420,7 +6420,7 @@
 0000de3e
 0000e6db
 0000ab42
-0000dbbf
+0000dbbe
 000009c3
 0000e0e0
 0000fa87
@@ -6430,7 +6430,7 @@
 00002ec0
 0000dba5
 0000fd04
-00000c29
+00000c28
 0000ffa1
 0000eb49
 0000db2c
@@ -6444,7 +6444,7 @@
 0000e531
 0000cb16
 0000ef57
-0000e1ad
+0000e1ac
 00002169
 0000d7ed
 0000f9fd
@@ -6454,7 +6454,7 @@
 0000cac3
 0000d248
 0000dbec
-0000d4ff
+0000d4fe
 00003056
 0000053e
 0000ec53
@@ -6474,7 +6474,7 @@
 000013a3
 00001884
 0000e3c2
-0000b405
+0000b404
 0000df23
 0000f8e3
 000034e0
@@ -6488,11 +6488,11 @@
 00003146
 00000c67
 00000b66
-00000733
+00000732
 00000966
 0000e6e0
 0000e77a
-00001f07
+00001f06
 0000d358
 0000ecb0
 0000119f
@@ -6524,7 +6524,7 @@
 0000e83b
 00001e97
 0000094c
-0000e331
+0000e330
 0000c9ef
 0000e767
 00000f19
@@ -6535,14 +6535,14 @@
 0000ef56
 000035b4
 00001ca1
-0000f3ab
+0000f3aa
 0000c314
 0000fdc6
 00001c81
 0000fa52
 0000fca2
 0000f5d3
-0000203f
+0000203e
 00000d80
 0000f3e9
 000003eb
@@ -6602,7 +6602,7 @@
 0000e385
 0000fab2
 0000e974
-0000fa53
+0000fa52
 000005b7
 00002a68
 0000038c
@@ -6621,7 +6621,7 @@
 00001a8f
 0000aaee
 0000f842
-0000f5d3
+0000f5d2
 0000e678
 00001c58
 0000dd02
@@ -6631,7 +6631,7 @@
 0000cbd2
 0000e5cd
 0000cffc
-0000eeef
+0000eeee
 0000ffd0
 0000d5cd
 0000e36d
@@ -6639,13 +6639,13 @@
 0000125c
 00002843
 0000219f
-00001e77
+00001e76
 00003bf9
 00002b6b
 00000292
 0000f3e9
-0000f6e5
-0000e047
+0000f6e4
+0000e046
 0000027e
 0000e1e1
 0000d87c
@@ -6686,8 +6686,8 @@
 0000ef4e
 00001cd1
 00000099
-0000d8f9
-0000f5a7
+0000d8f8
+0000f5a6
 0000f119
 0000e67d
 0000d331
@@ -6732,9 +6732,9 @@
 000025b3
 000001ed
 00000a75
-00001083
+00001082
 000039bb
-00003163
+00003162
 00000102
 0000f4ae
 000012e5
@@ -6749,7 +6749,7 @@
 00000a76
 0000dff5
 0000f330
-00000675
+00000674
 00001914
 0000e3bf
 00000cb3
@@ -6786,7 +6786,7 @@
 0000fa60
 0000ea87
 0000e2f6
-00002099
+00002098
 0000f597
 00000c4f
 000046e4
@@ -6814,7 +6814,7 @@
 00002156
 0000eead
 0000fd11
-000037f5
+000037f4
 0000ce6b
 0000cbc5
 0000086c
@@ -6822,7 +6822,7 @@
 0000d33d
 0000366c
 0000d831
-00000167
+00000166
 00001c4c
 00002423
 00002fb1
@@ -6831,7 +6831,7 @@
 0000f90a
 00000a15
 0000e592
-00000879
+00000878
 0000e7b8
 00000688
 00000bd1
@@ -6842,7 +6842,7 @@
 00000cd1
 0000df4d
 0000607a
-00001f77
+00001f76
 000040b1
 00002f2b
 0000e5ea
@@ -6858,7 +6858,7 @@
 0000006d
 00000b53
 0000212b
-00001575
+00001574
 0000e638
 0000ea8b
 00000bbd
@@ -6875,7 +6875,7 @@
 0000f409
 000001ff
 00003873
-00004a27
+00004a26
 000026f0
 0000fd8e
 00001d2d
@@ -6908,7 +6908,7 @@
 000026d4
 000021d7
 000024fc
-000019e9
+000019e8
 0000365c
 00000c5f
 0000f0dc
@@ -6925,7 +6925,7 @@
 00002b1f
 00001956
 000005fb
-00001b5f
+00001b5e
 00000b6f
 00002d18
 000004b9
@@ -6998,7 +6998,7 @@
 000003e7
 00002541
 00000b81
-00000695
+00000694
 00004032
 0000102d
 00003cfe
@@ -7017,8 +7017,8 @@
 0000e643
 0000f98e
 000019ff
-000016eb
-0000f7c3
+000016ea
+0000f7c2
 0000b54a
 0000d09b
 00001a84
@@ -7061,7 +7061,7 @@
 0000f9f6
 0000432a
 0000ebda
-000021bb
+000021ba
 0000fd76
 0000014b
 000023df
@@ -7075,7 +7075,7 @@
 0000f718
 0000ce41
 00003e03
-0000f27d
+0000f27c
 0000e405
 0000cc85
 00000e26
@@ -7093,7 +7093,7 @@
 0000db4e
 000005f1
 00001801
-0000ffed
+0000ffec
 0000b717
 00001190
 00002e90
@@ -7110,7 +7110,7 @@
 0000fe68
 0000d8c8
 0000daeb
-0000e877
+0000e876
 000024a7
 00004b87
 0000b3c1
@@ -7123,12 +7123,12 @@
 00001350
 0000df72
 0000db48
-0000eb91
+0000eb90
 0000fb8f
 0000140b
 0000f205
 000012b8
-000000a5
+000000a4
 0000ee2b
 0000fdc5
 00002d26
@@ -7166,7 +7166,7 @@
 0000db66
 000009b8
 00000565
-0000202b
+0000202a
 0000f203
 00000805
 00002a1a
@@ -7233,7 +7233,7 @@
 0000ecb9
 0000b070
 0000525d
-000000f9
+000000f8
 0000c934
 0000ed83
 0000e629
@@ -7242,7 +7242,7 @@
 0000382b
 000046c2
 00001e63
-00004f43
+00004f42
 000002c8
 0000eed4
 00000452
@@ -7274,7 +7274,7 @@
 0000fe49
 0000422d
 00001c9e
-000021d7
+000021d6
 00001fe2
 0000d724
 0000cc71
@@ -7304,8 +7304,8 @@
 0000dd37
 0000debc
 0000f6b3
-0000f795
-00000257
+0000f794
+00000256
 00001cd9
 0000360a
 0000e794
@@ -7317,9 +7317,9 @@
 00000afa
 00001613
 0000f96d
-0000e01d
+0000e01c
 00003b37
-00000e53
+00000e52
 0000c9de
 00000f01
 000058d4
@@ -7377,7 +7377,7 @@
 00000957
 000015e8
 0000e904
-000009b9
+000009b8
 0000d792
 0000f0b3
 0000c6c9
@@ -7389,12 +7389,12 @@
 0000038e
 0000fa4e
 000013b3
-0000120b
+0000120a
 0000fcd4
 00001326
 0000ca63
 0000d7c0
-0000dd4b
+0000dd4a
 0000e52d
 00000aae
 000034ec
@@ -7413,7 +7413,7 @@
 0000ce6b
 000020ca
 0000f77a
-0000f4e3
+0000f4e2
 00000bf8
 0000040b
 00001302
@@ -7423,13 +7423,13 @@
 00000939
 0000e61e
 0000f9fa
-0000171b
+0000171a
 0000a891
 0000c3ea
 0000e5d9
-00000b2f
+00000b2e
 0000d20a
-0000179b
+0000179a
 00000297
 00000478
 0000dd32
@@ -7448,7 +7448,7 @@
 0000fb64
 00003481
 00001222
-0000f5b1
+0000f5b0
 0000c5b5
 00003e97
 00001322
@@ -7478,7 +7478,7 @@
 000044e8
 000033d0
 000019fe
-0000425d
+0000425c
 0000171e
 0000edb7
 0000c226
@@ -7497,7 +7497,7 @@
 0000de60
 00002aa0
 000019b6
-00005459
+00005458
 00003e6f
 00004bad
 0000fd06
@@ -7517,7 +7517,7 @@
 00002b90
 0000f259
 0000354a
-0000cadb
+0000cada
 0000fe10
 000009c0
 0000e4f5
@@ -7544,7 +7544,7 @@
 00000699
 00001878
 000008f4
-00000d8b
+00000d8a
 0000ebd7
 00003fb8
 0000ee2e
@@ -7564,7 +7564,7 @@
 0000e6ec
 00000934
 00002006
-0000e237
+0000e236
 0000e815
 00000c8c
 0000e786
@@ -7584,7 +7584,7 @@
 0000cb8f
 0000b9de
 00002b1e
-0000262b
+0000262a
 0000f226
 00000036
 00001ade
@@ -7593,10 +7593,10 @@
 000014b9
 000012fa
 000014e1
-0000f873
+0000f872
 00002142
 0000e57a
-0000f741
+0000f740
 00001cef
 000006f7
 0000f345
@@ -7611,7 +7611,7 @@
 0000ec12
 0000f6f1
 00000856
-00002805
+00002804
 0000f415
 0000e0de
 00001fcd
@@ -7668,7 +7668,7 @@
 00003597
 00002d73
 00004067
-00000b0d
+00000b0c
 0000248c
 0000e204
 0000ade8
@@ -7679,7 +7679,7 @@
 0000ce27
 000033de
 000026ab
-0000f893
+0000f892
 00001f03
 0000c8a8
 00002b4c
@@ -7699,12 +7699,12 @@
 000039f5
 00002039
 0000e42e
-0000f525
+0000f524
 00001c38
 00001700
 0000e33b
 0000e85a
-000029bb
+000029ba
 0000c96c
 0000de0c
 00002987
@@ -7743,7 +7743,7 @@
 00001010
 00001991
 00002fe1
-0000e7e9
+0000e7e8
 0000e9ec
 00003468
 0000bd99
@@ -7775,7 +7775,7 @@
 00002a00
 00001b17
 000013a5
-0000ccd5
+0000ccd4
 000032ca
 00003eff
 0000eecd
@@ -7828,7 +7828,7 @@
 00000f6b
 000010a1
 0000cccf
-0000f7cb
+0000f7ca
 00000c42
 0000bd5c
 0000247c
@@ -7845,7 +7845,7 @@
 000021ce
 0000d183
 0000fa18
-000014c3
+000014c2
 000010b0
 0000ef04
 00000b84
@@ -7878,7 +7878,7 @@
 0000f139
 000019b8
 0000134c
-0000368f
+0000368e
 00001f7e
 0000d65c
 0000fdcc
@@ -7909,9 +7909,9 @@
 0000d917
 0000e0f7
 00004e35
-00002c1d
-00001b87
-00000f2b
+00002c1c
+00001b86
+00000f2a
 000021d8
 00002003
 0000db42
@@ -7921,7 +7921,7 @@
 00000275
 0000eb3c
 0000f1dd
-00002321
+00002320
 0000ffd9
 0000e431
 00001cca
@@ -7936,7 +7936,7 @@
 0000f715
 0000dac0
 000017ba
-00002b37
+00002b36
 0000eb6e
 0000fb31
 0000e1a5
@@ -7963,15 +7963,15 @@
 000035f8
 00000706
 0000d00b
-0000153b
+0000153a
 0000f747
 0000142c
 0000d3cb
 00001aee
 0000fc67
-00003195
+00003194
 0000d035
-000003b5
+000003b4
 00000d74
 00005ed9
 00003e2b
@@ -7993,7 +7993,7 @@
 00000d9a
 00002362
 00002e3a
-0000063d
+0000063c
 0000f15a
 0000e631
 00004377
@@ -8010,7 +8010,7 @@
 00001699
 000008ef
 0000f828
-0000dfcf
+0000dfce
 000041e0
 000027f7
 0000330d
@@ -8031,9 +8031,9 @@
 0000028e
 0000e49e
 00000ae2
-00001b47
+00001b46
 0000f91d
-0000f841
+0000f840
 000025e6
 000012f1
 00004bb3
@@ -8048,7 +8048,7 @@
 0000fa2b
 0000ca35
 0000caf7
-0000ef69
+0000ef68
 0000eb92
 0000f11e
 0000accc
@@ -8056,7 +8056,7 @@
 00003e00
 0000c131
 00000754
-00002003
+00002002
 0000308b
 00001376
 00002ef1
@@ -8070,7 +8070,7 @@
 0000237e
 0000213c
 0000634f
-00002f75
+00002f74
 000015c9
 0000072e
 0000df94
@@ -8086,9 +8086,9 @@
 0000da91
 0000cfbb
 0000fd13
-0000d433
+0000d432
 000015f7
-00002be9
+00002be8
 0000200a
 0000552c
 0000f948
@@ -8121,7 +8121,7 @@
 0000f5ee
 00002148
 0000ff10
-000018f1
+000018f0
 00001f48
 000007e0
 000015de
@@ -8139,7 +8139,7 @@
 0000068f
 00002a7f
 00005150
-00001b13
+00001b12
 00002ee1
 0000ff0c
 0000e97c
@@ -8175,9 +8175,9 @@
 00001206
 000001ef
 00002081
-00001df3
+00001df2
 00002f69
-00000799
+00000798
 0000d456
 0000f488
 000037f9
