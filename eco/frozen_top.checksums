# scripts/frozen_checksums.py write, from the build of commit 7caecbc (6_final.def and 6_final.gds)
def BUSBITCHARS 1 3d95bddb5a03dcfe843ee8b8e23273b93e574c46d068577771d22be082b917dd
def COMPONENTS 1408283 98d9f69d9bf4681536c50533fbf37fce659d0c95fec218ff4594d36767857595
def DESIGN 1 d230819e6a575eaefe1dbb3fe6306943e84daed264946d76df63db89278d42c3
def DIEAREA 1 04bf36358e9677c2c0b95f4300c8c738f322324c73e5c80c2f411a1fc214da9d
def DIVIDERCHAR 1 c6ba2b542bf4a9fd8fca50c28ca6c2b74667b3a31eee612fc50fdc2b0fb72a57
def GCELLGRID 2 e48019f96550b26a679228ed3461fab3b60d46e407ebee83b5339fc2a5cac681
def NETS 85241 9ca10c33808cf3f271e08321d6de9461d7aacabb6a060d2a2760e9751d04911e
def NONDEFAULTRULES 1 3e3ae78f74af3eb4f5c70423db1129ae7e88ba6f7fa164bd8f3468949394cedd
def PINS 578 eefd1076cfb4cd9f31e0d81c955fe965578bd106c43d5782e1c991b3171d274f
def ROW 6748 7c6a522a1fae42031ab4e7824cebd459c4963f2a07e672c764e3e89486f69a5e
def SPECIALNETS 2 0833ef7bb58df3b063196f9b26b8b8f0ddab40b3e855bfb158ecc85317b76b78
def TRACKS 32 4117e4d84a77d3116eacd08109a54da4ae0f98ae38588ecf31d281a612b22307
def UNITS 1 1be88221d96010fb8c5e902312a8dabe9de9e7b4440fc50c2c002f727948bf6d
def VERSION 1 ca54fd122e9b51a742ea5cac1393da4a13b40bc883c888304d612be9111def2d
def VIAS 19 e251cb5c43180b6f3920860e3c1f9b1e168f767f22cf8fd1ff290ccb9a5cc775
gds top 1 dsc_top
gds units 1 0.00025
gds 1/0 3882222 d04381cffa71fc215c1bbce6e945893bdd5aef9a6adc9d31c7bbb704e2c97918
gds 1/251 3837641 e6e28a95f2f1c6b0ed7bf7cca442580481b44c7a3b9feee1513d22545fbe2dba
gds 2/0 38846230 e1361f7d92bf0d70b4e737fa6de69efdfcc627e1c888f4e6f72b67f63aaa9594
gds 3/251 3837641 917ce94ae6c32a637bc3f1f59531666242c0567be8180de02b738f4f055e115e
gds 7/0 11332392 347d9a321d56450cd3d3e63b381ea390e17470c7f753110602750b3cffde06b2
gds 10/0 12242759 b94ab03d2b74debde60cdfb87a2ec3974f89d1088cef75a6377f14c079383e95
gds 11/0 1719616 6802a84e8222ddb0944bffe49f3cf176f2e2ee0330e3432d942b802e909d1e0b
gds 12/0 3884623 1710b3a5c573d287bedb6a897189c9a248e76c66e01e629bae69cdd2c4d5ec9a
gds 13/0 3884623 059f99c07d729f3e3d54429c86925c605538e0f337a12719abbc2ab63162cb01
gds 16/0 10725886 5e35039b2e1742e89dbab18c1b4a97f62bc34990f547d0d0e3b184fb9f3c1adc
gds 17/0 6718739 4ee023c192cf67373d25194c581375cb8e32339c1d308eded05a551d4a52f4b1
gds 18/0 22543351 0f8103646727be77dc6f6711b0f4d372cd0207464982870b3f2fe9d1c9128814
gds 19/0 13486370 2a2422336e22c68c889acb7cbe8f52115b0d19982b654f2491741bad9510f7c5
gds 19/251 9325908 84c83f21197be9eda160132a74608720dfcaf3c93136cae523e9c4b87ad71ee5
gds 20/0 6319393 88dcaa25e0821c11990759d95ea1c56949a3aebf38eaaf09e82ae36ffea0f677
gds 20/251 289379 d778267c4aa31377c36db4c9d54270b44e3a5f2014e01ed15ded3e885e10ae3c
gds 21/0 19886790 1fe204fbcabee2085f92a0d67551f58810548eac24f55052a347e1b8e50a3909
gds 25/0 2359950 85fd4a6f9da259710e63605cd09016568a925783ba2dfde7a1ab39aaf50fd96f
gds 30/0 4579138 c194048d9d97b75ba0a6974ac3b91c5f1ebcd0479173ea3033d632ae8519f6c6
gds 35/0 927437 b096d325298cbd82cac1dcd40adae813ed115fa668f4a961bbadf38ca0e3f425
gds 40/0 1834195 1a0512e0a73528cb75cb60eb8435310b388751cbb88a6e9872aacf5c2057dc28
gds 40/2 218 b51f1de270ccb0c9620b4daee0c15da634df31b15b3453ca5f674c64a4f3f609
gds 40/251 218 ffbd9e04d524d4a8dd44147ef1f0ce5a0ba24926bcbfdd8aaa55a066b3e649df
gds 45/0 632118 0f4ef6d372d0a402859499444b0a6aafe38af1530812bb474f7be15179fe0e93
gds 50/0 1055395 e124fa7deac1829e687364c2ddd6e4c9091499166b299c5d3ed404e3181b1aa2
gds 50/2 2508 bef9869eee83ab13f2c5561a48f252398c05b870416fd4ec5a5dec4b6a1ff0d3
gds 50/251 2508 6ebf3564c679f4f238e7a47b8aabebfeed390b59378b2f2d8bdee5c06af1e692
gds 55/0 202557 d78a9c9e2d4dfb14f2c771560300b9f2918b0dd552baa71e150121850f5443de
gds 60/0 296744 741a876e5181840fdecc1e8193b159db8f5eed770b536c155a56f9a67b80bbd6
gds 60/2 16577 f6a957240bb797bb0480b852610d447648936355843df38204a34a77abb4df4d
gds 60/251 16577 2140633f7490b1b88b7842e299951017131d0d307d9c7b2d0f5d6f0083a0cd87
gds 65/0 220860 3117de466c033c82146f8d9cddad4b716fd15081b04b56be118c84d02b3db995
gds 70/0 24262 9f8ee7937907fbbd99f2ff54efcfac331608b8b00b2c586df94fc0e397c4f18f
gds 70/2 83 af5473577bf513f0640010e10fd28def0fc520f12f20f895eae0a336336b32ad
gds 70/251 83 189e5afc94fef2b5800b12cee8eefe39354099cfc10578e35fd7ae4e1a322767
gds 75/0 331044 859a35a8f87b886817eaa6862d7ab468b2f585967a532b4fba7aec06fb564034
gds 80/0 3402 cd7cf311ea88deff2504bac94aa963f33fa3dc3ced2500350c82f2a03f4f6fdc
gds 85/0 216384 6f977e4a65907605f86ae0316622f96367d94838778b353ecb9e0a38a8cbbf46
gds 88/0 7056026 536adf9d6d752ff574ac31e3a9ae5d262fe3edfab6877ce51ae2f2b95f336d06
gds 90/0 1152 ac01c701bb5a058a6f9f4c72731354017495fcc6439f153e2e8cd378ac95b335
gds 90/2 2 10f3e897beccd4c9cfc0fd8764600cc7ed6dd80f52f9f357da1caa50d6d39aa0
gds 90/251 48 b854716dcdcda6de434365053692ffd2a5d2b2a4772b7ab7eb56920b65575926
gds 97/0 345396 91b3077a4126ab46a083bffd8608e00cbfebffc0466a65078e47827d3f724a52
gds 98/0 376171 e78e08286d86e6dbca413b72e3f3a91cab33c5eb491436b9a31dce53c5344e06
gds 100/0 3882222 d26d23ef9bfa2b323c4e41793081ee9462949edc8b79cae00fedc1a596c82d67
gds 235/0 7 40b71eb18ef48531f3d8f9680f23d389949c5f1380e1d4acd71880187dd389b1
