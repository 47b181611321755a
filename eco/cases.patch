Revision 2 case files, as the patched model/gen_cases.py writes them

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 8ddf0b6..5b215b5 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -67,7 +67,11 @@ once every source that holds the barrier has reached it, and feeds the
 sectors word by word in turn otherwise. This matches the design because
 the only order between sectors that changes a result is the order in which
 they join the merge, and the runs fix that order with barriers where it
-matters.
+matters. The sources start at the same clock edge after a core reset. A
+phase may therefore begin with a joint start, in which the first word of
+every stream is offered at once and the generator gives those words to the
+model as taken at one edge, so that sectors whose first words are start
+markers join the merge together.
 
 4. Record lists
 ===============
diff --git a/tests/cases/apb_regs.hex b/tests/cases/apb_regs.hex
index 406e726..cb1336b 100644
--- a/tests/cases/apb_regs.hex
+++ b/tests/cases/apb_regs.hex
@@ -1,5 +1,5 @@
 // made by model/gen_cases.py from model/tsf_model.py; do not edit
-0000000054534601
+0000000054534602
 000000040000000f
 0000000800000000
 0000000c00101004
diff --git b/tests/cases/late_end.hex b/tests/cases/late_end.hex
new file mode 100644
index 0000000..0528f54
--- /dev/null
+++ b/tests/cases/late_end.hex
@@ -0,0 +1,7 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+4140700000000011
+4150700000000011
+c000000000000001
+4410b0000000000d
+4420b00000000010
+ffffffffffffffff
diff --git b/tests/cases/late_regs.hex b/tests/cases/late_regs.hex
new file mode 100644
index 0000000..08034e8
--- /dev/null
+++ b/tests/cases/late_regs.hex
@@ -0,0 +1,73 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+f200000000000007
+f20000010000000b
+0100002000000091
+0100002400000165
+010000280000011d
+0100002c000000d0
+0100003000000000
+0100003400000000
+0100003800000000
+0100003c00000000
+0100004000000000
+0100004400000000
+0100004800000000
+0100004c00000007
+010000500000000c
+010000540000001d
+0100005800000015
+0100005c00000011
+0100006000000002
+010000640000002d
+0100000400000007
+0100000c00101004
+0100001000000077
+0100001400000000
+0200000054534602
+020000040000000f
+0200000800000000
+0200000c00101004
+0200001000000000
+0200001400000000
+0200002000000000
+0200002400000000
+0200002800000000
+0200002c00000000
+0200003000000000
+0200003400000000
+0200003800000000
+0200003c00000000
+0200004000000000
+0200004400000000
+0200004800000000
+0200004c00000000
+0200005000000000
+0200005400000000
+0200005800000000
+0200005c00000000
+0200006000000000
+0200006400000000
+0300002000000088
+030000240000014f
+0300002800000094
+0300002c000001a9
+0300003000000000
+0300003400000000
+0300003800000000
+0300003c00000000
+0300004000000000
+0300004400000000
+0300004800000006
+0300004c00000000
+030000500000000b
+0300005400000019
+030000580000000b
+0300005c00000021
+0300006000000002
+0300006400000033
+030000040000000b
+0300000c00101004
+03000010000000bb
+0300001400000000
+f100000000000297
+ffffffffffffffff
diff --git b/tests/cases/late_s0.hex b/tests/cases/late_s0.hex
new file mode 100644
index 0000000..7d845b6
--- /dev/null
+++ b/tests/cases/late_s0.hex
@@ -0,0 +1,290 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+0000008000000013
+0000000020e11603
+0000000056f5edbc
+00000000dc894655
+0000000120e102bf
+0000000141d54558
+0000000156b5d351
+00000001dd095300
+0000000220e0e829
+000000025675beaa
+000000027445ba69
+00000002dd496ef6
+0000000320e0daea
+000000035635aa88
+00000003dd896e04
+0000000420e0b4df
+0000000455f58e6f
+00000004ddc97d1b
+0000000520e0a19a
+0000000555b578b5
+00000005b8f68458
+00000005de498ce6
+00000006144f359a
+0000000620e08c08
+0000000655356b24
+00000006de899132
+00000007140f20f8
+0000000720e06c72
+0000000754f54ec9
+00000007764fd0ef
+00000007dec9942c
+00000008140f17a2
+0000000820e053c0
+0000000854b53ca9
+00000008760fff1d
+00000008df09a991
+00000009140f03ba
+0000000920e033c3
+000000095475157a
+0000000975901dc4
+000000098574fe80
+00000009df89b718
+0000000a140efe18
+0000000a1a944866
+0000000a20e02faa
+0000000a54350968
+0000000a75103fa1
+0000000adfc9cf6a
+0000000b13cee15a
+0000000b1a9433ea
+0000000b20e00940
+0000000b53f4f2e9
+0000000b74d04261
+0000000bdc8f6f87
+0000000be009c682
+0000000c13ced107
+0000000c1a942766
+0000000c20dff812
+0000000c53b4d7fc
+0000000c74506404
+0000000ce049da67
+0000000ce5335628
+0000000d1a541892
+0000000d20dfd4ef
+0000000d5374c9ef
+0000000d5f362862
+0000000de0c9eff8
+0000000e20dfb38b
+0000000e52f4a666
+0000000ee109ebd5
+0000000ef5e2d67e
+0000000f20dfae58
+0000000f472ccf2e
+0000000f52b4943f
+0000000fe149f89f
+0000008000000014
+000000002c33ca54
+00000000659e78c6
+00000000e192667d
+000000012cb3a05b
+00000001655e7869
+000000017acbacc5
+00000001e1126850
+000000022cf380be
+00000002655e7416
+000000026ab2c5b7
+000000027a4b833b
+00000002e0d264b7
+000000032d73638d
+00000003651e7455
+000000037a0b6781
+000000039126973d
+00000003e092523c
+000000042df34ba2
+00000004651e760e
+00000004798b4718
+0000000491268941
+00000004e0125af3
+000000052e733a3f
+00000005651e744f
+00000005790b282c
+0000000591267033
+00000005dfd25f07
+000000062ef31465
+0000000664de77df
+0000000678cb1005
+0000000691265670
+00000006ad9421f8
+00000006c5430e4a
+00000006df924f5f
+000000072f72f391
+0000000764de7f7d
+0000000791664849
+00000007ad941803
+00000007df12466d
+000000082ff2dd54
+00000008649e7023
+0000000891662ccb
+00000008ad5409b1
+00000008ded24261
+00000008e499a88b
+000000093072b5d9
+00000009649e7a5e
+00000009ad53fd1d
+00000009b6b525cf
+00000009de524ba9
+0000000a30f291b8
+0000000a645e7d30
+0000000aad53ef9e
+0000000ade1238e9
+0000000b31727ea4
+0000000b645e6f40
+0000000bddd239dc
+0000000c31f25931
+0000000c641e64fc
+0000000cd5bb357b
+0000000cdd52315e
+0000000d327230f9
+0000000d641e6131
+0000000ddd122e14
+0000000e32f22ce2
+0000000e641e6a54
+0000000edc92239a
+0000000f3372041f
+0000000f63de6d6a
+0000000f704cd398
+0000000fdc5229d8
+0000008000000015
+2000000000000001
+0000008000000040
+00000000108cb96a
+00000000164eb391
+00000000723e6ca4
+00000001108cd215
+00000001160e96c0
+0000000171be686a
+00000002108ce119
+00000002160e79d2
+00000002717e640c
+00000003108cfff7
+0000000315ce52a8
+0000000370fe6993
+00000004108d1e49
+000000041233b07f
+00000004158e3b43
+0000000470be6f88
+00000005108d2eb6
+0000000511b3dacd
+00000005158e0b4c
+00000005707e635d
+00000005d1571040
+00000006108d4395
+000000061173f51c
+00000006154de9cf
+000000066ffe6017
+0000000710f41a16
+00000007108d588a
+00000007154dc0ab
+0000000768f6a6be
+000000076fbe62ee
+00000008108d70a7
+00000008150da501
+000000086f3e631d
+00000009108d8229
+0000000914cd8356
+000000096efe691e
+0000000a108dacab
+0000000a14cd6010
+0000000a6e7e7d8b
+0000000a825ae1f2
+0000000b108db420
+0000000b148d4664
+0000000b6e3e70ea
+0000000b825af6e4
+0000000c108ddb57
+0000000c148d29be
+0000000c6dbe7743
+0000000c829b03a5
+0000000ce48076c9
+0000000d108deab4
+0000000d144d0812
+0000000d6d7e7a8e
+0000000d766debc1
+0000000d82db2deb
+0000000d96b1b672
+0000000e108df63c
+0000000e140ce17f
+0000000e6d3e7ce8
+0000000e762debae
+0000000e831b327a
+0000000f108e14a7
+0000000f140cc688
+0000000f6cbe79c4
+0000000f75addfa1
+0000000f835b48d8
+0000008000000041
+0000000026eff857
+000000003c4d835d
+0000000098aa2e0f
+00000000df25e5c4
+0000000125655346
+0000000126b02ba8
+00000001986a0cd8
+00000001df25c757
+0000000226704970
+000000028064d0ba
+000000029869e14c
+00000002b384e722
+00000002df65be60
+0000000326307709
+000000038064f603
+000000039869cbe0
+00000003df65a895
+0000000425f09334
+0000000480651199
+000000049829a5cb
+00000004df6581aa
+0000000525b0c055
+00000005806522f3
+00000005982987ce
+00000005b799774b
+00000005dfa57e64
+000000062570e6da
+000000066ffdfc07
+000000068065407f
+00000006982979e0
+00000006dfa55a46
+000000072531171f
+000000076f7dea01
+0000000780a56cb9
+0000000797e95ca2
+00000007dfa54f85
+00000008171abfc4
+000000081ced0ef6
+0000000824f13728
+000000086efdd148
+0000000897e9392d
+00000008dfe53e5c
+000000091d2cffdb
+0000000924b160f7
+000000096ebdb4ab
+0000000997e91e24
+00000009dfe51c87
+0000000a1d2ce406
+0000000a24718f91
+0000000a6e3da877
+0000000a97a8f44d
+0000000adfe50d40
+0000000b1d6cd70b
+0000000b2431bda3
+0000000b97a8d430
+0000000be024e757
+0000000c1d6ccb08
+0000000c23f1d9ef
+0000000c97a8b0be
+0000000ce024d7e3
+0000000d23b20f40
+0000000d3f1b82ba
+0000000d976897e1
+0000000de024ca4b
+0000000e23722253
+0000000e97687cc1
+0000000ee064a7ab
+0000000f233247e8
+0000000f9768506b
+0000000f9ce37560
+0000000fe064967f
+0000008000000042
+ffffffffffffffff
diff --git b/tests/cases/late_s1.hex b/tests/cases/late_s1.hex
new file mode 100644
index 0000000..ef59cb4
--- /dev/null
+++ b/tests/cases/late_s1.hex
@@ -0,0 +1,709 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+0000008000000010
+000000004d3d9c90
+00000000aa1b8321
+00000000edfa487e
+00000000f447331b
+00000001a9db8dd0
+00000001ee3a370d
+00000001f4471e4a
+00000002a9db8a56
+00000002b485690d
+00000002ee7a1738
+00000002f4070f3f
+00000003a99b9c7a
+00000003b4458975
+00000003eeb9fe13
+00000003f3c6f91d
+00000004a95b9d8f
+00000004b3c5a92c
+00000004eef9ea17
+00000004f386e19a
+00000005a95b9d54
+00000005b345d321
+00000005ef39c636
+00000005f346df5c
+00000006a91b9310
+00000006b305f25f
+00000006ef79a05c
+00000006f306ccc1
+00000007a8dba51d
+00000007b2861223
+00000007d252a8d6
+00000007efb99030
+00000007f306baba
+00000008a8dba94d
+00000008b2063794
+00000008d212cece
+00000008eff97dcf
+00000008f2c6a04c
+00000009a89ba261
+00000009d192e883
+00000009f0396dd1
+00000009f2868cb1
+0000000aa85ba28e
+0000000ad1130eaa
+0000000af07946cc
+0000000af2467811
+0000000b5cf85d9b
+0000000ba85bb47c
+0000000bf0b92d7f
+0000000bf2066513
+0000000c5d385b68
+0000000ca81bb231
+0000000cf0f91cef
+0000000cf1c65027
+0000000cff4b5672
+0000000d5db8592f
+0000000da7dbb299
+0000000dc8a8fe3c
+0000000df138f855
+0000000df1c64ffd
+0000000e5df85b9c
+0000000e7ca81b67
+0000000ea7dbb20f
+0000000ef178d7f2
+0000000ef1863dba
+0000000f5e385d26
+0000000f74de1cf5
+0000000fa79bc15a
+0000000ff1b8c85e
+0000000ff1462233
+0000008000000011
+0000000002a13499
+00000000435cf6a1
+00000000ca0bd7c0
+0000000102e114c3
+00000001431ce879
+00000001ca8bed32
+00000001ccf444b1
+000000020320f752
+00000002429ce260
+00000002cb0be66c
+000000030360dce9
+00000003421ce53b
+00000003cb8bf943
+0000000403e0bb2f
+00000004419cd09b
+00000004cc0c041d
+00000004d616f20c
+0000000504209435
+00000005411cd904
+00000005676443aa
+00000005cc8c0715
+0000000604607981
+0000000636448db7
+00000006409cd0d6
+00000006cd0c1b3a
+0000000704a05ed9
+000000070750e2a6
+00000007401cd97e
+00000007cd8c212b
+00000007e88cdd56
+000000080520389b
+00000008075102f9
+000000083f9cca1c
+000000088786c2e1
+00000008ce0c2d47
+00000008fa317f94
+0000000905601bf0
+0000000907912349
+000000093f5ccb32
+00000009b0c28f70
+00000009ce8c3ded
+00000009fa316ecf
+0000000a059ff01e
+0000000a07913bf9
+0000000a3edcc516
+0000000ab08293c3
+0000000acf0c4dc3
+0000000afa315c22
+0000000b061fd56a
+0000000b07d15007
+0000000b3e5ccc8b
+0000000bb0429eee
+0000000bcf8c42e4
+0000000bf9f1490a
+0000000c065fb9d8
+0000000c081161d7
+0000000c3ddcbbae
+0000000cb042aae4
+0000000cd00c59af
+0000000cf9f14335
+0000000d069f90ed
+0000000d3d5cbbf8
+0000000db002b182
+0000000dd08c6d2b
+0000000df9f13971
+0000000e06df71ed
+0000000e3cdcb703
+0000000eb002b97e
+0000000ed10c670f
+0000000f075f5b1e
+0000000f3c5cbeed
+0000000fd18c7d3c
+0000008000000012
+0000000018c8042c
+000000009935c4fc
+00000000a137c0b0
+0000000118c82d14
+00000001268d1554
+000000019935aca5
+00000001a177bc59
+0000000218c84c98
+0000000226cd25d5
+0000000298f5815c
+00000002a1f7b702
+00000003188865c2
+00000003270d4330
+0000000336a6319e
+0000000398b56609
+00000003a237afdc
+0000000418888482
+00000004270d5d36
+0000000498b53ace
+00000004a2b7939f
+000000051888ab64
+00000005274d6a17
+000000059875186a
+00000005a2f78ce6
+000000061888c9af
+00000006215d6797
+00000006278d8d18
+000000069874fc77
+00000006a37772dc
+00000006d47bef6d
+000000071888e0b2
+0000000721dd543b
+0000000727cd9159
+000000079834d68c
+00000007a3b768b6
+000000081849087a
+00000008221d4313
+0000000897f4bcb5
+00000008a3f75617
+0000000918492621
+00000009229d3a09
+0000000997f49235
+00000009a4774c9f
+00000009f482d47d
+0000000a18494148
+0000000a231d24a1
+0000000a97b47c5a
+0000000aa4b730db
+0000000af482db37
+0000000b1849602e
+0000000b235d1f9a
+0000000b97745d55
+0000000ba21ee84a
+0000000ba53722fe
+0000000bf482cea6
+0000000c18498668
+0000000c23dd1d43
+0000000c97743b16
+0000000ca57722e2
+0000000cf482c2ee
+0000000d1849a526
+0000000d8ad5f543
+0000000d97341dae
+0000000da5f71585
+0000000df4c2b8b8
+0000000e1809c098
+0000000e9733f9ae
+0000000ea6370669
+0000000ef4c2b86d
+0000000f1809e0ba
+0000000f96f3dd06
+0000000fa6b6ffc7
+0000000ff4c2ae97
+0000008000000013
+000000007b245a51
+0000000084730ebe
+00000000a5659dd0
+00000000b74ec0e6
+00000000f8cbb0a5
+000000017ae46e51
+0000000184b30909
+00000001a525be1e
+00000001db587c4c
+00000001f8cb9307
+000000027aa48703
+000000028533078b
+00000002a4a5c96c
+00000002f88b74cd
+000000037a64a348
+0000000385b2f199
+00000003a465e893
+00000003f88b5519
+0000000462da2934
+000000047a24c013
+0000000485f2f975
+00000004a3e60bff
+00000004f84b3c13
+0000000579e4e57e
+000000058672e98c
+00000005a3a61a2f
+00000005d066613d
+00000005f84b1126
+0000000679a50faf
+0000000686b2ea4e
+00000006a3263ef2
+00000006f80afa8b
+000000077965252f
+000000078732d4f5
+00000007a17c5d95
+00000007f80aee17
+0000000879253e66
+0000000887b2d776
+00000008eb2c3fcc
+00000008f7caca07
+0000000978e550f1
+0000000987f2ce98
+00000009f7caaff3
+0000000a28e242d2
+0000000a5d77e9d5
+0000000a78a578ea
+0000000a8872c89f
+0000000af7ca8eb1
+0000000b5d77bbe3
+0000000b786596c5
+0000000b86d0f8d6
+0000000b88b2bb05
+0000000bd4567dcc
+0000000bf78a6a36
+0000000c5db79561
+0000000c7825bf50
+0000000c8932bff6
+0000000c8cce2de6
+0000000cd4166435
+0000000cf78a400a
+0000000d5db776ad
+0000000d7825d0b5
+0000000d89b2a1f5
+0000000da93229ad
+0000000dd4165b85
+0000000df74a2ab1
+0000000e77e5f0e8
+0000000e89f2adac
+0000000ed3d64643
+0000000ef74a0f5b
+0000000f77a603b1
+0000000f8a729ffe
+0000000fa7cc35f6
+0000000ff709ea9a
+0000008000000014
+00000000106f2857
+000000009b3a911c
+00000000cdbe4350
+00000001106f4095
+000000019b3a7efd
+00000001cdbe2215
+00000002106f6126
+000000029afa619c
+00000002cdfe0a3a
+00000003106f7c5c
+0000000346d606a8
+000000039aba4e00
+00000003cdfdeb7c
+00000004106f948d
+0000000489dc9025
+000000049aba25e6
+00000004ce3dc700
+00000005106fbafa
+0000000582f084d5
+000000059a7a049d
+00000005ce7da818
+00000006102fd614
+0000000682b06978
+000000069a39e46f
+00000006ce7d855f
+00000007102ffe43
+0000000782704a7e
+000000079a39c36d
+00000007cebd65b8
+000000080b0f5502
+0000000810301bd4
+0000000875e2e1d0
+0000000882302de4
+0000000899f9ab59
+00000008cebd4fdf
+000000090b4f67c7
+00000009103031cd
+0000000976630f23
+0000000981f001f9
+0000000999b98cc1
+00000009cefd2b72
+00000009ddd3c837
+0000000a03016a0a
+0000000a0b8f8083
+0000000a10304587
+0000000a76a3212a
+0000000a99b96036
+0000000acf3d0d72
+0000000b0ff068cb
+0000000b319e5e0d
+0000000b77234c78
+0000000b997942b0
+0000000bcf3ce839
+0000000c0ff0804b
+0000000c77a36f48
+0000000c99392cc1
+0000000ccf7ccc37
+0000000d0ff0af98
+0000000d633b511a
+0000000d7823823f
+0000000d99390071
+0000000dcf7ca383
+0000000e0ff0cbb5
+0000000e78a3a48a
+0000000e98f8e32d
+0000000ecfbc9fcf
+0000000f0ff0e100
+0000000f98b8c6e5
+0000000fcffc776f
+0000008000000015
+2000000000000001
+000000800000003d
+1000000000000002
+000000001f175928
+00000000ab0ada02
+00000000ba716d25
+00000000df71e1f7
+00000001068c5688
+000000011f9763f2
+00000001bab17133
+00000001dfb1c563
+00000002201768c1
+00000002baf1886f
+00000002e031a49a
+00000003205770df
+00000003bb318f3e
+00000003e0718c46
+0000000420d77c43
+00000004bb7196a5
+00000004e0b15d55
+0000000521578833
+000000058fcf1153
+000000059f71781e
+00000005bbb1a55b
+00000005e1313ec9
+0000000621978192
+00000006851a1a1b
+00000006900ef465
+000000069f716d9f
+00000006bbf1a572
+00000006e1711b0f
+000000072217848f
+00000007900eed78
+000000079cfc0afe
+000000079f714566
+00000007bc31b67d
+00000007e1b0f825
+0000000822979985
+000000085bff3cbc
+00000008904ec7a6
+00000008ad887c1e
+00000008bc71ca45
+00000008e230d132
+0000000922d79076
+000000095bbf3e9d
+00000009908eb6fb
+00000009bcb1c4e2
+00000009e270b932
+0000000a2357aaf4
+0000000a5b7f358d
+0000000a90ce9a97
+0000000abcf1dd92
+0000000ae2b09206
+0000000b23d7a4b9
+0000000b5b3f364c
+0000000b910e8930
+0000000bbd31e05f
+0000000be2f07838
+0000000c2417bf4a
+0000000c5aff383d
+0000000cbd71e57f
+0000000ce37057ee
+0000000d2497b296
+0000000d310a2440
+0000000dbdb1f11d
+0000000de3b03833
+0000000e06b3288f
+0000000e2517c5e2
+0000000ebdb201f1
+0000000ee3f01240
+0000000f2597c76a
+0000000fbdf20fd8
+0000000fe46ffcb3
+000000800000003e
+0000000056b57645
+00000000890410ff
+00000000a5a8b37e
+000000013b5f6a70
+0000000156f55f57
+0000000188c41b53
+00000001a568d422
+0000000256f52c4f
+000000028884162a
+00000002a4e9017f
+000000035735064b
+00000003880402ca
+00000003a4a92590
+000000043081008b
+000000045734eaf1
+0000000487c40dda
+00000004a4295728
+000000055774cdfc
+0000000587440e9a
+00000005a3e973af
+0000000621ad9091
+000000065774a169
+0000000687040cc7
+00000006a369a63c
+0000000757b48edb
+0000000786c3f164
+0000000796dafbe5
+00000007a2e9c70c
+00000007eaebe221
+0000000857b45ef0
+000000088643f606
+00000008969ad88a
+00000008a2a9f2a8
+0000000957f43ee6
+000000098603ff1e
+00000009965ab07b
+00000009a22a1261
+0000000a18237c92
+0000000a57f4180d
+0000000a85c3f1ec
+0000000a961a9fd3
+0000000aa1ea49ae
+0000000b17e3961d
+0000000b5833fa9f
+0000000b8199efe7
+0000000b8543ec4b
+0000000b959a81bb
+0000000ba16a6ebe
+0000000c17a3a89f
+0000000c5833d181
+0000000c8219eacf
+0000000c8503e93e
+0000000c955a66b5
+0000000ca12a9e82
+0000000d1723cfe6
+0000000d5873bdc6
+0000000d8259e622
+0000000d84c3ed15
+0000000da0aab6b8
+0000000e16e3e91a
+0000000e58739632
+0000000e82d9fffe
+0000000e8443e8d6
+0000000ea02ad8c3
+0000000f39c6479d
+0000000f58b36499
+0000000f8403d72e
+0000000f9feb03ce
+000000800000003f
+000000000b9e087d
+000000002068214f
+00000000b1264fc5
+00000000d6038f07
+000000010b5e3bb6
+000000012027f71e
+00000001b126332a
+00000001fdf51390
+000000020b5e59a7
+000000022027dfe0
+00000002b1662ab9
+000000030b5e8c31
+000000031fe7b92a
+00000003b1661289
+00000003f6dbfb63
+000000040b1eacb2
+000000041fe797e6
+00000004a394fe5c
+00000004b16602c5
+00000004bb05c75f
+00000004f69c10c1
+000000050b1ec00f
+000000051fa77464
+00000005a3d50004
+00000005b165f0eb
+00000005f69c3f1b
+000000060adefe9a
+000000061f675e41
+00000006a4151d91
+00000006b165e2a3
+00000006b6788d79
+00000006f69c6f06
+000000070adf1981
+000000071f673539
+000000078811d753
+00000007b165d56c
+000000080adf422d
+000000081f271481
+000000088791da59
+00000008b1a5c2d3
+000000090a9f6f8b
+000000091f26f461
+000000098751d157
+00000009b1a5b650
+0000000a0a9f9fbe
+0000000a1ee6d773
+0000000a86d1dcf8
+0000000ab1a5ae3e
+0000000ae8232a6c
+0000000b0a5fbbd6
+0000000b1ee6b278
+0000000bb1a59989
+0000000c0a5fe8ef
+0000000c1ea68c2a
+0000000c52204c1a
+0000000cb1a58a6d
+0000000d0a20013f
+0000000d1ea66955
+0000000db1a5769b
+0000000df04dc28d
+0000000e0a202200
+0000000e1e6648e2
+0000000eb1a56d01
+0000000f0a2055e5
+0000000f1e662c90
+0000000fb1e55899
+0000008000000040
+1000000000000003
+0000000076bcb959
+00000000d044986e
+00000000d6ea2126
+00000001773cb79d
+00000001cfc481f5
+00000001d66a3fde
+00000001dae40b4e
+00000002777cbbd1
+00000002774bc434
+00000002cf846aad
+00000002d5ea4ccd
+0000000377fcbb96
+0000000377cbd7b0
+00000003cf044c4a
+00000003d56a5dfb
+00000004787cb59c
+00000004784bfb47
+00000004ce843517
+00000004d4ea6320
+0000000532e491c3
+0000000578bcbc2c
+0000000578cc07e0
+00000005ce04159f
+00000005d46a75da
+0000000633247cca
+00000006793cb368
+00000006790c2e42
+00000006b0672e02
+00000006cd83f2cc
+00000006d42a8b12
+0000000733646577
+00000007798c4b8e
+0000000779bcba63
+000000077c361c65
+00000007cd03eac8
+00000007d3aa956b
+0000000879fcb368
+000000087a0c53b7
+00000008a0a883eb
+00000008ccc3c05e
+00000008d32aa7ea
+000000097a7cbf4f
+00000009cc43a92a
+00000009d2aab7c1
+0000000a513921f6
+0000000a7abcb7b0
+0000000ab98da686
+0000000acbc3916d
+0000000ad22acbe6
+0000000b7b3cbe07
+0000000bb90d9486
+0000000bcb437143
+0000000bd1aad97d
+0000000c7bbcb6b8
+0000000cb88d98f6
+0000000ccac359d3
+0000000cd12ae9bf
+0000000d7bfcc4e5
+0000000dca833fed
+0000000dd0ab03bf
+0000000e7c7cccdb
+0000000eca0327d9
+0000000ed06b1863
+0000000f7a392070
+0000000f7cfcc2cb
+0000000fc98307b7
+0000000fcfeb2061
+0000008000000041
+000000003ca4b8b2
+0000000080ec01b4
+00000000dba0e1a1
+000000013ce4ed39
+00000001812bf9d7
+00000001dba0e4bb
+000000023d2500dc
+00000002816bef5e
+00000002dbe0d124
+000000031a09724f
+000000033d653ef6
+0000000381abeacd
+00000003dc20dec2
+00000003ef798893
+000000043de55b11
+0000000481ebd4ac
+000000048cccad9d
+00000004dc60c2fe
+00000004eff962ec
+0000000517af18c4
+000000053e258982
+00000005822bc1b8
+000000058d4c84de
+00000005dca0c665
+00000005f079471a
+000000063e65a6c4
+00000006822bb79d
+000000068dcc61fc
+00000006dce0b842
+00000006f0b92586
+000000073ea5d9b1
+00000007826bbea0
+00000007dd20b7e3
+000000083ee5fc6c
+0000000882aba33a
+00000008dd60a914
+0000000909244038
+000000093f6616d8
+000000096556de19
+0000000982eb9cbc
+00000009dda0a900
+0000000a09246447
+0000000a3fa6400d
+0000000a832b922f
+0000000adde0a917
+0000000b08e48e31
+0000000b3fe6620a
+0000000b836b888a
+0000000bde209e5a
+0000000c08e49ba2
+0000000c40269669
+0000000c83ab74ac
+0000000cde609c61
+0000000d08e4bf9d
+0000000d40a6bf8e
+0000000d83ab7df2
+0000000ddea084b1
+0000000e40e6ea74
+0000000e83eb6b30
+0000000edee08c6c
+0000000f41270ec5
+0000000f842b546b
+0000000fc487bf7c
+0000000fdf207b91
+0000008000000042
+ffffffffffffffff
diff --git b/tests/cases/late_s2.hex b/tests/cases/late_s2.hex
new file mode 100644
index 0000000..80f14db
--- /dev/null
+++ b/tests/cases/late_s2.hex
@@ -0,0 +1,452 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+0000008000000011
+0000000018cf97d8
+0000000050e9c05e
+00000000561fcc46
+00000000b19b46e1
+0000000150a9d39f
+00000001569fd23e
+00000001b15b6dcc
+00000001d8cb9377
+000000025069e90a
+0000000256dff427
+00000002a1fe3de0
+00000002b11b8452
+00000002d8cbb0b5
+000000035029f35b
+000000035720079c
+00000003a23e6d48
+00000003b0dbad98
+00000003d8cbdfcb
+000000044fea1da0
+0000000457a0150d
+00000004a27e8905
+00000004b09bd158
+00000004d90bf89a
+000000054faa25d2
+0000000557e022a6
+00000005a2bea546
+00000005b05bf59e
+00000005d90c24e7
+000000064faa34a4
+0000000658604b83
+00000006a2fec627
+00000006b01c19e1
+00000006d90c4df2
+000000074f6a4b9b
+0000000758a05920
+00000007a33ef309
+00000007afdc3080
+00000007e2179291
+00000008077f9314
+000000084f2a5465
+0000000859206fd4
+00000008af9c6d27
+000000094eea7e0a
+00000009596074cb
+00000009af5c8b9a
+00000009b72a1019
+0000000a46361dcb
+0000000a4eaa8f7e
+0000000a59e08350
+0000000aaf1caee9
+0000000b4e6a9bfc
+0000000b5a20ae6f
+0000000ba537ad60
+0000000baedccd61
+0000000bdac94582
+0000000c4e2aa28d
+0000000c5a60b5f3
+0000000c99dd2518
+0000000ca5b7b472
+0000000cae9cff4c
+0000000d4deac4d6
+0000000d5ae0c139
+0000000da5f7c3df
+0000000dae5d1fa2
+0000000e4daad4fa
+0000000e5b20d94f
+0000000e8805618c
+0000000ea637e550
+0000000eae1d3d27
+0000000f4daaeb50
+0000000f5ba0f5f4
+0000000fa677fe9a
+0000000faddd5a69
+0000008000000012
+00000000dcd5cce6
+00000000ebc76472
+00000000f2196bd7
+00000001735a5c7a
+00000001dd15b491
+00000001ebc74e9a
+00000001f259816e
+00000002dd1598fc
+00000002ec073c15
+00000002f299a5db
+00000003554b8581
+00000003dd1576b3
+00000003ec07199d
+00000003f2d9d294
+00000004dd5556ab
+00000004ec46fe25
+00000004f319f8dd
+00000005dd553b83
+00000005ec46dddc
+00000005f35a13ca
+00000006973cdd8b
+00000006dd55202c
+00000006ec86ca47
+00000006f39a3473
+00000007315e6bea
+00000007dd95060b
+00000007ec86ab17
+00000007f3da6e53
+00000008217601e7
+00000008311e7232
+000000088ea0efe6
+00000008dd94e606
+00000008ecc685fd
+00000008f41a8e9f
+0000000921760673
+00000009309e833b
+000000098a9f40d0
+00000009dd94cf6d
+00000009ecc663e0
+00000009f45aa109
+0000000a21b60a37
+0000000a6ad1429b
+0000000a8a5f47ed
+0000000addd4a87f
+0000000aed065224
+0000000af49ac3d2
+0000000b21f60101
+0000000b8a5f5872
+0000000bddd49a7a
+0000000bed063eef
+0000000bf4daf228
+0000000c22360abc
+0000000cddd47113
+0000000ced461987
+0000000cf51b1615
+0000000d22760241
+0000000d429c4ff8
+0000000dde145817
+0000000ded4607eb
+0000000df55b364b
+0000000e6b57cda6
+0000000ede14345a
+0000000eed85ee1c
+0000000ef59b5138
+0000000fde14213c
+0000000fed85c983
+0000000ff5db86da
+0000008000000013
+0000000022c8d23a
+00000000c5eb75da
+00000000ed3d82a7
+0000000122c8ebd5
+00000001599344f6
+00000001a64fa97b
+00000001c5ab7982
+00000001ed3d8f9a
+0000000222c8f8d4
+0000000259532ad6
+00000002c56b79ca
+00000002ecfd9d91
+00000002f27386b1
+000000031deacbb0
+0000000322c8f460
+00000003595308fb
+00000003c52b7402
+00000003ecfd9537
+000000040676d8b9
+0000000422c903ba
+00000004c4eb7f18
+00000004ecbd9c9f
+0000000523091499
+00000005c4ab777f
+00000005ecbd9463
+00000005f109639a
+0000000623092075
+00000006c46b7971
+00000006ec7d9233
+0000000723093fc3
+00000007c42b7f6a
+00000007ec7d9106
+0000000823093e67
+00000008aced821f
+00000008c3eb7b72
+00000008ec7d9c5e
+0000000923094f91
+00000009b25ebe38
+00000009c3ab79a8
+00000009ec3d9e32
+0000000a230959aa
+0000000a28c469f4
+0000000ab25e9921
+0000000ac36b78a7
+0000000aec3d9fc1
+0000000b23096d13
+0000000b5937aeca
+0000000bb21e7008
+0000000bc32b725d
+0000000bebfd9f6c
+0000000c230975ba
+0000000c58f7cb10
+0000000cb21e6625
+0000000cb299e3e9
+0000000cc2eb787a
+0000000cebfd9b57
+0000000d23097ceb
+0000000d58f7dc01
+0000000d933b01fb
+0000000db1de4ce2
+0000000dc2ab7260
+0000000debbd9956
+0000000e2309805a
+0000000e58f7ed9a
+0000000ec26b7478
+0000000eebbd9d5f
+0000000f23099ecf
+0000000f58b808ad
+0000000f96511c3d
+0000000fc22b750f
+0000000feb7d970e
+0000008000000014
+000000000e214aa1
+000000002f784036
+000000005f8f16b3
+000000007caf0802
+000000010e2131b1
+000000015f0f1e2d
+000000017caf0be1
+000000020de133cf
+000000025e8f1908
+000000027caf1e63
+000000030de1223b
+000000035e0f1270
+000000037cb060eb
+000000037caf1840
+00000003e44c31d9
+000000040da125a3
+000000045d8f1d02
+00000004654f9694
+000000047caf1f1c
+00000004e40c2ca9
+000000050d611c22
+000000055d0f2c0e
+000000057c6f2601
+00000005e38c0077
+000000060d611815
+000000060feaa5e3
+000000065ccf235c
+000000067c6f2fab
+00000006b2e9ffc8
+00000006e34bfb41
+000000070d210a41
+00000007106aa2de
+000000075c4f28ce
+000000077c6f3399
+00000007e30bd45e
+000000080ce10ae1
+0000000810ea94fd
+000000082f23e7e8
+000000085bcf2193
+000000087c6f381f
+00000008b67831bb
+000000090ce0f11b
+00000009112a8283
+000000095b4f2c5a
+000000097c6f3dd6
+000000099beb038c
+00000009b6f8100e
+0000000a0ca0f61a
+0000000a11aa8d55
+0000000a5acf3777
+0000000a7c6f413f
+0000000ab777fb37
+0000000b0ca0ea95
+0000000b11ea7fda
+0000000b5a4f3878
+0000000b7c6f4d80
+0000000bb7f7d313
+0000000c0c60ef0b
+0000000c5a0f39b2
+0000000c7c6f523b
+0000000cb877afcc
+0000000d0c20d118
+0000000d19a7140d
+0000000d598f37a8
+0000000d7c6f512c
+0000000db8f7887a
+0000000e0c20da17
+0000000e419425ba
+0000000e590f3f8e
+0000000e7c6f6a4a
+0000000f0be0c905
+0000000f588f46ba
+0000000f7c2f6ff6
+0000000fedf9c87b
+0000008000000015
+2000000000000001
+000000800000003e
+1000000000000004
+0000000003b0bee5
+000000006bc0e1d8
+000000007d27d905
+000000007f0bb252
+0000000102c59b23
+0000000103b0a569
+000000016b8105e4
+000000017ecba066
+0000000203f0a860
+000000026b4128e9
+000000027e8b84e3
+0000000303f0ab7e
+000000036b014288
+000000037e4b61b9
+00000003aa5ce14a
+0000000403f09680
+000000046ac16f1b
+000000047e0b5ef7
+0000000503f09cab
+000000056a817b30
+000000057dcb35e6
+0000000603f091ad
+0000000641ddc3c7
+000000066a4198ff
+000000067d8b2ae1
+00000006e5b8a150
+0000000703f0904c
+00000007425dfa24
+000000076a01b19d
+000000077d4b02fc
+0000000804308663
+00000008052df3c8
+00000008429e191f
+000000086981dea2
+000000087d0afbde
+0000000904308c6c
+0000000942de3842
+000000096941f49d
+000000097ccade20
+00000009a24e68dc
+0000000a02bf11d7
+0000000a043081ac
+0000000a435e5548
+0000000a69021aef
+0000000a7c8abf4b
+0000000af5f5e4ac
+0000000b04307fd4
+0000000b68c23e30
+0000000b7c4aab18
+0000000bc27eba9e
+0000000bf5f603d7
+0000000c0430745a
+0000000c6882593b
+0000000c7c0a81f2
+0000000cc27eb7ff
+0000000cdb573af8
+0000000cf5b61dc6
+0000000d04307f2e
+0000000d68427cec
+0000000d7bca783e
+0000000dc27ec333
+0000000df5b63e62
+0000000df91ae5e8
+0000000e043075b9
+0000000e68029151
+0000000e7b8a5846
+0000000e87df7100
+0000000ec2bedb43
+0000000ef5764819
+0000000f047064c7
+0000000f67c2bb49
+0000000f7b4a412f
+0000000f858b59e8
+000000800000003f
+0000000069311030
+0000000085ac8e1f
+000000009fd7435a
+00000000b96426b9
+00000000e91ace91
+00000001856c6251
+000000018d82aaa2
+000000019f57778d
+00000001b96408a7
+00000001e95acb19
+0000000231246a72
+00000002852c5ed0
+000000029f179ba9
+00000002b9a3d328
+00000002e99ac9fb
+0000000384ac3e2a
+000000039ed7cc07
+00000003b9a3b3f6
+00000003e9dac0a6
+000000045bf6a818
+000000045fbe35ea
+00000004846c1023
+000000049e57eb16
+00000004b9a38765
+00000004e9dadd5b
+000000051b47981d
+000000055ffe4f92
+00000005842bfa20
+000000059e18164b
+00000005b9a367bb
+00000005ea1ad23c
+00000006603e4831
+0000000683ebea2b
+0000000692f548c4
+000000069dd83252
+00000006b9a342dd
+00000006ea5ad4b2
+00000007090930df
+00000007607e53af
+0000000783abc691
+000000079d58698e
+00000007b9a31e4a
+000000086fbe0d1f
+00000008832bae1d
+000000089d188c41
+00000008b9e2fced
+000000090f3f17e2
+00000009703e086b
+0000000982eb8897
+000000099c98b8f4
+00000009b9e2cb1e
+0000000a12f6de24
+0000000a70be1023
+0000000a82ab619b
+0000000a9c58d1cb
+0000000ab9e2a086
+0000000b826b5993
+0000000b9c19031e
+0000000ba4f36591
+0000000bb9e27f50
+0000000c599cf687
+0000000c822b309f
+0000000c9b992b46
+0000000cb9e25ce2
+0000000d62d47180
+0000000d81ab1ff3
+0000000d9b595612
+0000000dba222ee3
+0000000e816afca5
+0000000e9b197d64
+0000000eba220760
+0000000f459cd02f
+0000000f812ae29d
+0000000f9a99a793
+0000000fba21dafd
+1000000000000005
+0000008000000040
+0000000059660be2
+0000000159a609fd
+000000016c89f2d8
+0000000259a5f2f4
+0000000359a5f70f
+0000008000000041
+ffffffffffffffff
diff --git b/tests/cases/late_s3.hex b/tests/cases/late_s3.hex
new file mode 100644
index 0000000..8cf17d1
--- /dev/null
+++ b/tests/cases/late_s3.hex
@@ -0,0 +1,656 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+0000008000000010
+000000006db7b012
+0000000070301491
+00000000b62b3d2f
+00000000bbad9470
+00000000d6fa8b0b
+000000016d37bbad
+000000017030059e
+00000001b62b374f
+00000001bbedb4e1
+00000001d6faac2a
+000000026cf7b0b6
+000000026ff009ad
+00000002b5eb3150
+00000002bc2dc495
+00000002d6bade41
+00000002dd800cfa
+000000033bd1ff34
+000000036abdb216
+000000036cb7c41e
+000000036fb00179
+00000003b5ab34b3
+00000003bc6de359
+00000003d6baf445
+000000043b92053e
+000000046c77c51f
+000000046faff95c
+00000004b5ab2914
+00000004bcadfe04
+00000004d6bb1aa3
+000000053b5220e3
+000000053d288b48
+000000056c37d118
+000000056f6ff8b7
+00000005b56b295c
+00000005bcee18bc
+00000005d6bb4f96
+0000000625ee72b7
+000000063b1239cc
+000000066bf7d916
+00000006b52b2ab1
+00000006d67b65d3
+000000073a92595d
+000000076bb7e79e
+00000007b52b19e7
+00000007d67b835b
+000000083a526c5e
+000000086b77e2e9
+00000008b4eb1668
+00000008d67bbaae
+000000096b37e471
+00000009b4ab15d1
+00000009d67bd279
+00000009deb5ba2e
+0000000a4017238d
+0000000a6af7fa6e
+0000000ab4ab17b1
+0000000ad63bf1b6
+0000000b6ab7f385
+0000000bb46b0045
+0000000bd63c15aa
+0000000c6a780a39
+0000000cb46b0924
+0000000cd63c4e61
+0000000d6a380416
+0000000db42b0e6a
+0000000dd63c6fe1
+0000000df18f94a2
+0000000e69f80ae3
+0000000eb3eaf251
+0000000ed5fc86ae
+0000000f69b811a3
+0000000fb3eafe59
+0000000fd5fcb35e
+0000008000000011
+0000000034c2a8d8
+0000000077515fc2
+00000000ab84c74f
+000000013502c075
+0000000176d14a82
+000000018dfe9d86
+00000001ac049e7b
+00000001dca47b59
+000000023502e16e
+00000002765142a9
+000000027864cd78
+00000002ac447d36
+00000002dce47f3a
+000000030feac50f
+000000033542fd55
+0000000375d13209
+00000003ac845bfd
+00000003dce48a16
+000000040f6aa28c
+0000000435431da0
+0000000475913351
+00000004acc420cd
+00000004dd2489d5
+000000050eea81fc
+0000000535833ecc
+000000057511226a
+00000005ad440a4f
+000000060e6a7dd6
+0000000635835053
+0000000674912c5b
+00000006ad83d6cf
+000000070e2a5fb0
+0000000735c36e71
+0000000774111a0d
+00000007adc3b01e
+0000000835c387ab
+0000000873911a8b
+00000008ae439b17
+000000093603aa56
+00000009731104ea
+00000009ae83607f
+0000000a3603c368
+0000000a61ab7852
+0000000a729104e0
+0000000aaec34177
+0000000b3643dfde
+0000000b7210f8e6
+0000000ba5a421c1
+0000000baf431689
+0000000c3643f763
+0000000c7190e5d7
+0000000ca5e44f32
+0000000caf82fc31
+0000000cb24f16eb
+0000000d36841e23
+0000000d7110e7c3
+0000000da5e45a68
+0000000dafc2d5da
+0000000dd6542c2d
+0000000e36842fed
+0000000e7090dcd0
+0000000ea624741b
+0000000eb042aafa
+0000000f36c446f3
+0000000f7010d413
+0000000fb08287e7
+0000008000000012
+0000000047c1fb89
+000000006795a015
+00000000da6274dc
+000000014782197b
+000000016715bdff
+00000001daa29f10
+00000002470234d6
+000000024dd7eae6
+000000026695bff4
+00000002dae2a0be
+0000000346c261f6
+000000036655c725
+00000003db22c06c
+0000000446828b32
+0000000465d5c2c1
+00000004db62ecfb
+000000054642ae29
+000000056555d3ea
+00000005dba30103
+00000006080cc1b4
+0000000645c2cfc7
+000000066515db3f
+00000006dba3252e
+000000074582e384
+000000076495e619
+00000007bfb7b6b8
+00000007dbe344ef
+000000084543174d
+000000086415eb88
+000000088d1de90b
+000000089c3bbc99
+00000008c03796a8
+00000008dc23597b
+0000000945033477
+0000000963d5fd4b
+000000098c9de986
+000000099c7b93ae
+00000009c0777cd8
+00000009dc637ab5
+00000009e155fc0e
+0000000a2ea3952a
+0000000a448350b3
+0000000a6355f29e
+0000000a8c5df990
+0000000a9cfb7b39
+0000000ac0b75457
+0000000adca39fc0
+0000000b44437457
+0000000b62d6032f
+0000000b8c1df4c1
+0000000bdce3b6ff
+0000000c44039b1b
+0000000c62960373
+0000000c8b9e01e5
+0000000cdd23dfa9
+0000000ce45453a2
+0000000d0f11b5d0
+0000000d43c3ce2b
+0000000d621614a0
+0000000d8b5e04a1
+0000000ddd23f17b
+0000000e4383e42c
+0000000e61961029
+0000000e898d2c27
+0000000e8b1e1b7d
+0000000edd6401d9
+0000000f430404d0
+0000000f615627be
+0000000fdda42cbe
+1000000000000001
+0000008000000013
+0000000072b539a5
+00000000d7452d0a
+00000001021b7731
+00000001d70523ba
+00000002d7052bb8
+00000003d6c52f2c
+0000008000000014
+2000000000000001
+000000800000003c
+1000000000000006
+000000007321451e
+00000000c8b55c1c
+00000000dc968bf9
+0000000173213232
+00000001c8b530d3
+00000001dc9698d9
+0000000273213691
+000000029723b624
+00000002c875129a
+00000002dcd6b98a
+0000000373612526
+00000003c874f214
+00000003d6f37b67
+00000003dcd6d65f
+00000004736113de
+00000004c834c3ec
+00000004d7739e69
+00000004dd16ee2b
+0000000573610699
+000000058ba03a7f
+00000005c834a774
+00000005d7f3bee9
+00000005dd1702d7
+0000000673a10bc9
+00000006c7f4854f
+00000006d833de16
+00000006dd5713ce
+0000000773a0fcc2
+00000007c7f46b60
+00000007d8b3f5f3
+00000007dd573692
+0000000873a0ee28
+00000008c7b44598
+00000008d9341339
+00000008dd975156
+0000000973e0ded3
+000000097f695b60
+000000098a8e5e11
+00000009c7b422af
+00000009d9b43bfe
+00000009ddd76ec5
+00000009dfd1bbd8
+0000000a4cc235b6
+0000000a73e0c011
+0000000a7ee97476
+0000000ac774078e
+0000000addd78f07
+0000000ae011a62c
+0000000b73e0c870
+0000000b7e6988cc
+0000000bc773e46e
+0000000bde1790e1
+0000000be0919ef4
+0000000c7420b239
+0000000c7e29a9d5
+0000000cab1c0d55
+0000000cc733c934
+0000000cde17b712
+0000000ce0d18830
+0000000d7420a29a
+0000000d7da9b267
+0000000dc6f3aa4b
+0000000ddd067e6d
+0000000dde57d85b
+0000000de11171f2
+0000000e74209faa
+0000000ec6f389c5
+0000000ede57e8bc
+0000000ee15152b7
+0000000f74609347
+0000000fc6b36c1b
+0000000fde980ad7
+0000000fe1d14d89
+000000800000003d
+00000000090c2346
+000000006d715a16
+00000000a0e003ff
+00000000ca751e56
+000000016db17ec3
+00000001a0a0061c
+00000001ca354bfd
+00000001cd03e27d
+000000026e31a2e9
+00000002970a1128
+00000002a0a0151a
+00000002ca3560ff
+00000002cd43c697
+0000000349f3af7d
+000000036e71cbb1
+00000003a06013a2
+00000003ca358587
+00000003cdc3b881
+000000044a33c4eb
+000000046ef1e22b
+00000004a0601067
+00000004c9f5a15e
+00000004ce0390a5
+000000054a73d748
+000000056f3214ee
+0000000598b5db37
+00000005a0201882
+00000005c9f5d850
+00000005ce838c77
+000000064ab3f982
+000000066fb236ad
+000000069618ecc3
+00000006a0201baa
+00000006c9f5f465
+00000006cf036118
+00000007367c35bb
+000000074af4154a
+0000000770326fe3
+000000079fe02a99
+00000007c9b6104e
+00000007cf434ee9
+0000000870728b3d
+000000089fe02b22
+00000008c9b64514
+00000008ee76f481
+0000000970f2ad26
+000000099fa02f73
+00000009c9766041
+0000000a7132d658
+0000000a9fa02a60
+0000000ac976831b
+0000000adca71838
+0000000b71b2fbe4
+0000000b9f602257
+0000000bc976a50e
+0000000bf9e50952
+0000000bf968537e
+0000000c16822634
+0000000c71f32f89
+0000000c9f603030
+0000000cc936df85
+0000000cf9684c20
+0000000d72734e2b
+0000000d9f2038e7
+0000000db8a076f5
+0000000dc936f0ff
+0000000df968322c
+0000000e72f363de
+0000000e9f20387d
+0000000ec8f71190
+0000000ef9682a52
+0000000f317be1b5
+0000000f733396bc
+0000000f9ee03c76
+0000000fc8f74814
+0000000ff968188e
+000000800000003e
+0000000085889334
+000000008bb2c2e4
+00000000b0c8431d
+00000001220a6254
+0000000185889d6c
+000000018bf2db22
+00000001b0886038
+000000025b859c72
+000000028548a363
+000000028c32fa36
+00000002b0487c4f
+000000035b858881
+000000038548be84
+000000038c330d59
+00000003b008866d
+00000003c827f9fe
+000000045bc581c4
+000000048548caa7
+000000048c7319f5
+00000004a593e1ae
+00000004b0089720
+000000055bc58b45
+000000058508dba2
+000000058cb330ab
+00000005afc8ba45
+0000000626a93c5f
+000000068508e13e
+000000068cf34fb9
+00000006af88c7c0
+000000072729424e
+000000078508f74b
+000000078cf3542d
+00000007af48d2f3
+00000007b96a4352
+0000000827694c4c
+0000000884c906b9
+000000088d336d28
+00000008af08f67a
+00000008b92a51e0
+00000008c7445ae1
+0000000927e9594f
+0000000984c9186b
+000000098d738de2
+00000009aec90d2c
+00000009b8ea6fa1
+0000000a28696d6f
+0000000a84892698
+0000000a8d739804
+0000000aaec9138b
+0000000aae474fbe
+0000000ab86a6e48
+0000000b28a96c61
+0000000b848937cc
+0000000b8db3ad28
+0000000bae892c90
+0000000c84894bd4
+0000000c8df3ca55
+0000000cae494c65
+0000000cd6e6511c
+0000000d84495317
+0000000d8df3d809
+0000000dae095d26
+0000000dd47480bf
+0000000e84496786
+0000000e8e33ebef
+0000000eadc964a7
+0000000f8449713d
+0000000f8e7400a9
+0000000fac29d1d9
+0000000fad898a21
+000000800000003f
+000000001493b615
+00000000208c38ab
+0000000034446c50
+00000000e29b24c6
+0000000114d39e4a
+0000000120cc4ed2
+00000001e2db2117
+00000002068eaef1
+00000002151360a2
+00000002210c5bb2
+00000002e2db203c
+00000003068ece99
+0000000315534728
+00000003218c6793
+00000003bf1183d1
+00000003e31b27d1
+00000004068ed70d
+0000000415931e5a
+0000000421cc715a
+00000004be919356
+00000004e35b275f
+0000000506cef62c
+0000000515d2f107
+00000005220c73fa
+00000005bbd0d900
+00000005be519631
+00000005e35b1a90
+000000061612d614
+00000006224c8f70
+00000006be119b00
+00000006e39b1c6c
+000000071652ae8a
+00000007228c9055
+00000007bdd1a109
+00000007e39b1c5b
+00000008169285da
+0000000822cca2d6
+0000000879b67fc4
+00000008e3db1631
+00000008f991861b
+0000000916d25348
+00000009234cbd23
+00000009e0e5b644
+00000009e41b1000
+00000009f9d18d30
+0000000a1712329a
+0000000a238cb97d
+0000000ae41b0bf0
+0000000af2647254
+0000000afa118a78
+0000000b175208ed
+0000000b23ccc51e
+0000000be45b034f
+0000000bfa519d94
+0000000bfb0e9ab6
+0000000c1791e186
+0000000c240cd237
+0000000ce49b0430
+0000000cfa919948
+0000000d17d1bc20
+0000000d244ce9aa
+0000000de49b07df
+0000000e18119783
+0000000e248cffd1
+0000000ee4db01fe
+0000000f18516f16
+0000000f24ccf611
+0000000fe51af241
+0000008000000040
+0000000016d450d8
+0000000081fe4e0f
+000000009fd8a717
+00000000e7cdf462
+0000000117145609
+0000000181be5ca7
+00000001a018c3b5
+00000001dca90bc9
+0000000217944c61
+00000002813e595f
+00000002a058f5b4
+0000000317d44a6d
+0000000380fe62e5
+00000003a0991d70
+0000000415137ebd
+000000041814300e
+00000004807e7497
+00000004a0d93391
+000000051894340e
+00000005803e70c3
+00000005a0d9599b
+0000000618d42c67
+000000065c1ef2ae
+000000067fbe8c7d
+00000006a1198945
+0000000719142918
+000000077f7e91a1
+00000007a159aaec
+00000007b4bf8dd6
+000000080407daa4
+0000000819942faf
+000000087efe9fee
+00000008a199c3e7
+0000000919d4187b
+000000097ebea656
+00000009a1d9eebb
+0000000a1a541a81
+0000000a7e3eb222
+0000000aa1da12dc
+0000000ab9b0fd6b
+0000000b0b189c1b
+0000000b1a940b5c
+0000000b7dfeb0d5
+0000000ba21a3ae6
+0000000bba30f8f3
+0000000bbe8f17b5
+0000000bffdb8a80
+0000000c0b589697
+0000000c1ad40af9
+0000000c7d7ec2d9
+0000000ca25a5eae
+0000000cbab0e290
+0000000cbe0efbb9
+0000000d0b98a099
+0000000d1b540946
+0000000d618d49ef
+0000000d7d3ed2df
+0000000da29a7464
+0000000dbd8edc9c
+0000000e1b93fd6c
+0000000e7cbed4d6
+0000000ea2daa596
+0000000ebd4eba1e
+0000000edf34b79b
+0000000f1bd3f5ec
+0000000f750b17b0
+0000000f7c7eee7b
+0000000fa2dac213
+0000000fbcce95fe
+0000008000000041
+00000000362cf487
+00000000c54f5e01
+00000000dd9209fa
+00000000f117c79e
+0000000136ad0e25
+00000001acd6698d
+00000001c50f7160
+00000001de751e75
+00000001f157b85e
+00000002022b872f
+00000002372d08a1
+00000002c50f9df8
+00000002de35120e
+00000002f197a44e
+0000000337ad1d3c
+00000003c50fa776
+00000003ddb5121e
+00000003f1d783ad
+0000000401b998bd
+00000004382d138e
+00000004c4cfcdcf
+00000004dd7526fd
+00000004f2177c07
+0000000538ad294e
+0000000598c8923c
+00000005c4cfe01f
+00000005dcf5210c
+00000005f2576bb1
+000000061c4ea56e
+00000006392d2556
+000000069848ba17
+00000006c49008b0
+00000006f2574453
+0000000739ad34e5
+000000078a078594
+000000079808d238
+00000007c49017dc
+00000007f29738ad
+000000083a2d455a
+000000089788f053
+00000008c45037e5
+00000008f2d72b69
+000000093aad4f73
+00000009b543a0e9
+00000009c4505d26
+00000009f3170e4e
+0000000a3b2d598b
+0000000ac45070cc
+0000000af356fbf7
+0000000b3bad5957
+0000000bc4109da8
+0000000bf396e522
+0000000c3c2d6251
+0000000cc410a21f
+0000000cf396ca44
+0000000d3bdfdb58
+0000000d3cad6645
+0000000d9955c3e5
+0000000dc3d0ce76
+0000000df3d6b68d
+0000000e3d2d7ed8
+0000000e9995d9d3
+0000000eb96544dd
+0000000ec3d0e3e2
+0000000ef416a1c3
+0000000f3dad7490
+0000000f9a15eb72
+0000000fc391075d
+0000000ff4568e47
+0000008000000042
+ffffffffffffffff
diff --git b/tests/cases/late_seg0.hex b/tests/cases/late_seg0.hex
new file mode 100644
index 0000000..3a86f8a
--- /dev/null
+++ b/tests/cases/late_seg0.hex
@@ -0,0 +1,26 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+0140c31c4efdf803
+0140e319d1f20d05
+0141435069fdf802
+014003fc8300f105
+014003fd49f5f309
+014003ff8409040a
+01502199e2f2f106
+0150621a4401f403
+0150c296b4fdf802
+015003fccc0df011
+015003fd8efbfe04
+015003ff70f3fc0b
+c000000000000001
+041081d043f31005
+041003fc42000a06
+041003fc4ffaed0e
+041003fdb1f30007
+041143da0c060903
+042041da01010d04
+0420c295b7f2f505
+042103147503f803
+042003fc8cf81208
+042003fe5cfcf008
+042003ff8001f30d
+ffffffffffffffff
diff --git b/tests/cases/late_seg1.hex b/tests/cases/late_seg1.hex
new file mode 100644
index 0000000..be89c6e
--- /dev/null
+++ b/tests/cases/late_seg1.hex
@@ -0,0 +1,23 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+1140019e8cf20c06
+114143517603ed06
+114163934ffbf803
+114003fdddf80d07
+114003fe280bfb09
+114003ffdbfaf008
+1150a25607f8f003
+1151039de10d1005
+115003fc3efd0d0b
+115003fe61f9ef08
+115003ff3e03f006
+c000000000000001
+1410421de70d0b05
+141003fdf20b0007
+141003ff25eff10e
+141003ff3ef00807
+14206193c20df005
+1421235422fd0d04
+142003fd0308120c
+142003fe0f05f80b
+142003ff7b06fa10
+ffffffffffffffff
diff --git b/tests/cases/late_seg2.hex b/tests/cases/late_seg2.hex
new file mode 100644
index 0000000..32d1de1
--- /dev/null
+++ b/tests/cases/late_seg2.hex
@@ -0,0 +1,14 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+21412356c7fbf204
+214003fc8c000407
+214163d562fc0b07
+214003ff08f80001
+214003ffacfaff09
+215061d78bf5f305
+2150c2d8470cfa04
+2151035ae310ed05
+215003fc2ef9fb0a
+215003fd61f00008
+215003fdf0fd020b
+c000000000000001
+ffffffffffffffff
diff --git b/tests/cases/late_seg3.hex b/tests/cases/late_seg3.hex
new file mode 100644
index 0000000..04542ce
--- /dev/null
+++ b/tests/cases/late_seg3.hex
@@ -0,0 +1,12 @@
+// made by model/gen_cases.py from model/tsf_model.py; do not edit
+c000000000000001
+341003fc6e09fa0f
+341003fdf0f2040d
+341003fe8b051108
+341163d6f2f2f005
+3420215773f30203
+3420a2125ef31005
+342003fcf6100208
+342003ff0dfb0c0d
+342003ffd005f408
+ffffffffffffffff
