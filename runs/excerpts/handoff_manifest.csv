file,level,corner,command,sha256
bsa_slice.gds,bsa_slice,all,klayout -zz -r flow/stream.py -rd design=bsa_slice,e42c7521c74c2a2c2807805bbf929156ccf1acfabdb48939fa1ef058b8887fbe
bsa_slice.lef,bsa_slice,all,LEVEL=bsa_slice CORNER=slow openroad -no_init -exit flow/views.tcl,71a9e64448d5105752a8a2c5e192cfbbf6f0b124989f0c90133bf28e0f646d59
bsa_slice_slow.lib,bsa_slice,slow,LEVEL=bsa_slice CORNER=slow openroad -no_init -exit flow/views.tcl,19de73aecf0be33ab05eb78d9046d4d9aeb4beb171c6de39be6d90a8285133bf
bsa_slice_typ.lib,bsa_slice,typ,LEVEL=bsa_slice CORNER=typ openroad -no_init -exit flow/views.tcl,f02ba6fd45449f02e2dac6b6d32614cc98e5d9ba52b01faf110d7b28f256bdd2
bsa_slice_fast.lib,bsa_slice,fast,LEVEL=bsa_slice CORNER=fast openroad -no_init -exit flow/views.tcl,82aaa53bd8c4d287e1cf5da20108b3008cb72aa7f6432a7837a67156454bb0f7
bsa_slice.v,bsa_slice,all,LEVEL=bsa_slice openroad -no_init -exit flow/final.tcl,5747070032362f9449e89348fedfa1de97b6d7ff0967f422d81150fa7a61181d
bsa_slice_slow.spef,bsa_slice,slow,LEVEL=bsa_slice openroad -no_init -exit flow/final.tcl,b426b2b059491a535d96a463a5fafa1b7c03427710c2aa36404938208d189b00
bsa_slice_typ.spef,bsa_slice,typ,LEVEL=bsa_slice openroad -no_init -exit flow/final.tcl,890dce9e58e8e47b1cf54ef6457b8cb8022675d56c69b911e0af6021bf5d716d
bsa_slice_fast.spef,bsa_slice,fast,LEVEL=bsa_slice openroad -no_init -exit flow/final.tcl,19efb2e0976da7b9335c87fa74a0b81059db4a7a0a8c1ca6abab9243ef35ded8
bsa_slice_func.sdc,bsa_slice,all,cp constraints/bsa_slice_func.sdc,5a79e60d9e25f3364e65389138bc4b367e6eac63cfc822ff15accab5b28b852f
bsa_slice_shift.sdc,bsa_slice,all,cp constraints/bsa_slice_shift.sdc,f3711ade8767373fbb7f3c750427eff3ceef2976373af49566a494559522e544
bsa_top.gds,bsa_top,all,klayout -zz -r flow/stream.py -rd design=bsa_top,a0a144064ecdaa51eda942864ab9846df9b015e8aaa3966756f131cf899c4b28
bsa_top.lef,bsa_top,all,LEVEL=bsa_top CORNER=slow openroad -no_init -exit flow/views.tcl,7460885c094958fb4258a2d2e0d39024af54a2fb7537db5ad55ed8525bb8ff4f
bsa_top_slow.lib,bsa_top,slow,LEVEL=bsa_top CORNER=slow openroad -no_init -exit flow/views.tcl,7a9d7262207ff44c219cc0f7dd2c848e2505bf9f94ce1bc58013c7895cc5108b
bsa_top_typ.lib,bsa_top,typ,LEVEL=bsa_top CORNER=typ openroad -no_init -exit flow/views.tcl,0530de56c0860f13ec6a6247ebd977d7f3084c32bfe79af96e5cf0d90f0e4bba
bsa_top_fast.lib,bsa_top,fast,LEVEL=bsa_top CORNER=fast openroad -no_init -exit flow/views.tcl,3849998b7d13390f39ef5f63a1bf92221945c89b145e26e5611342b62fd90f55
bsa_top.v,bsa_top,all,LEVEL=bsa_top openroad -no_init -exit flow/final.tcl,0bc9d8fc9acdec45701327343c110629cec85ccff24e6b82cf5031fcd74b6f59
bsa_top_slow.spef,bsa_top,slow,LEVEL=bsa_top openroad -no_init -exit flow/final.tcl,0bc8e24326e8e387d7bc795437773b2a66166bcf126e397cd18225127d10ea01
bsa_top_typ.spef,bsa_top,typ,LEVEL=bsa_top openroad -no_init -exit flow/final.tcl,077391f784ac501c45fda1a3236fe362a28e82aba12414cf7c8e365a5368417a
bsa_top_fast.spef,bsa_top,fast,LEVEL=bsa_top openroad -no_init -exit flow/final.tcl,38625832a4593eb87c3ed6ba7aef29423daa954bd06cbbfafef2e41ce769d66e
bsa_top_func.sdc,bsa_top,all,cp constraints/bsa_top_func.sdc,0cc9c8be2d425c8d4f2fbf8050400c38cda4b0a944a141a43b2ffa8ad96933a6
bsa_top_shift.sdc,bsa_top,all,cp constraints/bsa_top_shift.sdc,8d2442f6f98e51f6f2530bf32eec7328fd8712a101ebf96e5c7302aa2f8153c1
core_clk_slow.txt,flat,slow,CORNER=slow sta -no_init -exit scripts/clock_report.tcl,d91728ac794e46cc19bc0a3ed7f4c46a092871a1f52661f51b050b2c78f24998
core_clk_fast.txt,flat,fast,CORNER=fast sta -no_init -exit scripts/clock_report.tcl,3123e2346277627feb7466c56ca067add0da5aeeb14f9749e89263924480a2b2
bsa_slice_budgets.txt,bsa_slice,all,tclsh scripts/slice_budgets.tcl,40e980ce3f2133c1636a024aab534ab22e651985d5cd26d31f476f30ba766535
