VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retry_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 50220 ) ( 60048 50220 ) ( 60048 24840 ) ( 100008 24840 ) ( 100008 0 ) ;
COMPONENTS 512 ;
    - u_macro fakeram7_64x28 + FIXED ( 60000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - spare_g001_inv_0 INVx2_ASAP7_75t_L + PLACED ( 15000 9990 ) FS ;
    - spare_g001_inv_1 INVx2_ASAP7_75t_L + PLACED ( 15216 9990 ) FS ;
    - spare_g001_inv_2 INVx2_ASAP7_75t_L + PLACED ( 15432 9990 ) FS ;
    - spare_g001_inv_3 INVx2_ASAP7_75t_L + PLACED ( 15648 9990 ) FS ;
    - spare_g001_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 15864 9990 ) FS ;
    - spare_g001_buf_1 BUFx4_ASAP7_75t_L + PLACED ( 16242 9990 ) FS ;
    - spare_g001_buf_2 BUFx4_ASAP7_75t_L + PLACED ( 16620 9990 ) FS ;
    - spare_g001_buf_3 BUFx4_ASAP7_75t_L + PLACED ( 16998 9990 ) FS ;
    - spare_g001_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 17376 9990 ) FS ;
    - spare_g001_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 17700 9990 ) FS ;
    - spare_g001_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 18024 9990 ) FS ;
    - spare_g001_nand2_3 NAND2x1_ASAP7_75t_L + PLACED ( 18348 9990 ) FS ;
    - spare_g001_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 18672 9990 ) FS ;
    - spare_g001_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 15000 10260 ) N ;
    - spare_g001_nor2_2 NOR2x1_ASAP7_75t_L + PLACED ( 15324 10260 ) N ;
    - spare_g001_nor2_3 NOR2x1_ASAP7_75t_L + PLACED ( 15648 10260 ) N ;
    - spare_g001_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 15972 10260 ) N ;
    - spare_g001_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 16512 10260 ) N ;
    - spare_g001_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 17052 10260 ) N ;
    - spare_g001_oai22_1 OAI22x1_ASAP7_75t_L + PLACED ( 17592 10260 ) N ;
    - spare_g001_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 18132 10260 ) N ;
    - spare_g001_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 15000 10530 ) FS ;
    - spare_g001_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 15648 10530 ) FS ;
    - spare_g001_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 16998 10530 ) FS ;
    - spare_g001_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 18348 10530 ) FS ;
    - spare_g001_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 18510 10530 ) FS ;
    - spare_g001_input_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 18672 10530 ) FS ;
    - spare_g002_inv_0 INVx2_ASAP7_75t_L + PLACED ( 40000 9990 ) FS ;
    - spare_g002_inv_1 INVx2_ASAP7_75t_L + PLACED ( 40216 9990 ) FS ;
    - spare_g002_inv_2 INVx2_ASAP7_75t_L + PLACED ( 40432 9990 ) FS ;
    - spare_g002_inv_3 INVx2_ASAP7_75t_L + PLACED ( 40648 9990 ) FS ;
    - spare_g002_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 40864 9990 ) FS ;
    - spare_g002_buf_1 BUFx4_ASAP7_75t_L + PLACED ( 41242 9990 ) FS ;
    - spare_g002_buf_2 BUFx4_ASAP7_75t_L + PLACED ( 41620 9990 ) FS ;
    - spare_g002_buf_3 BUFx4_ASAP7_75t_L + PLACED ( 41998 9990 ) FS ;
    - spare_g002_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 42376 9990 ) FS ;
    - spare_g002_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 42700 9990 ) FS ;
    - spare_g002_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 43024 9990 ) FS ;
    - spare_g002_nand2_3 NAND2x1_ASAP7_75t_L + PLACED ( 43348 9990 ) FS ;
    - spare_g002_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 43672 9990 ) FS ;
    - spare_g002_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 40000 10260 ) N ;
    - spare_g002_nor2_2 NOR2x1_ASAP7_75t_L + PLACED ( 40324 10260 ) N ;
    - spare_g002_nor2_3 NOR2x1_ASAP7_75t_L + PLACED ( 40648 10260 ) N ;
    - spare_g002_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 40972 10260 ) N ;
    - spare_g002_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 41512 10260 ) N ;
    - spare_g002_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 42052 10260 ) N ;
    - spare_g002_oai22_1 OAI22x1_ASAP7_75t_L + PLACED ( 42592 10260 ) N ;
    - spare_g002_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 43132 10260 ) N ;
    - spare_g002_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 10530 ) FS ;
    - spare_g002_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 41350 10530 ) FS ;
    - spare_g002_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 42700 10530 ) FS ;
    - spare_g002_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 42862 10530 ) FS ;
    - spare_g002_input_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 43024 10530 ) FS ;
    - u_logic._000_ NAND2xp5_ASAP7_75t_L + PLACED ( 1000 810 ) FS ;
    - u_logic._001_ AO21x1_ASAP7_75t_L + PLACED ( 3200 810 ) FS ;
    - u_logic._002_ AO21x1_ASAP7_75t_L + PLACED ( 5400 810 ) FS ;
    - u_logic._003_ NAND2xp5_ASAP7_75t_L + PLACED ( 7600 810 ) FS ;
    - u_logic._004_ BUFx2_ASAP7_75t_L + PLACED ( 9800 810 ) FS ;
    - u_logic._005_ AO21x1_ASAP7_75t_L + PLACED ( 12000 810 ) FS ;
    - u_logic._006_ DFFHQNx1_ASAP7_75t_L + PLACED ( 14200 810 ) FS ;
    - u_logic._007_ AO21x1_ASAP7_75t_L + PLACED ( 16400 810 ) FS ;
    - u_logic._008_ INVx1_ASAP7_75t_L + PLACED ( 18600 810 ) FS ;
    - u_logic._009_ AO21x1_ASAP7_75t_L + PLACED ( 20800 810 ) FS ;
    - u_logic._010_ INVx1_ASAP7_75t_L + PLACED ( 23000 810 ) FS ;
    - u_logic._011_ DFFHQNx1_ASAP7_75t_L + PLACED ( 25200 810 ) FS ;
    - u_logic._012_ BUFx2_ASAP7_75t_L + PLACED ( 27400 810 ) FS ;
    - u_logic._013_ AO21x1_ASAP7_75t_L + PLACED ( 29600 810 ) FS ;
    - u_logic._014_ NAND2xp5_ASAP7_75t_L + PLACED ( 31800 810 ) FS ;
    - u_logic._015_ NAND2xp5_ASAP7_75t_L + PLACED ( 34000 810 ) FS ;
    - u_logic._016_ DFFHQNx1_ASAP7_75t_L + PLACED ( 36200 810 ) FS ;
    - u_logic._017_ AO21x1_ASAP7_75t_L + PLACED ( 38400 810 ) FS ;
    - u_logic._018_ AO21x1_ASAP7_75t_L + PLACED ( 40600 810 ) FS ;
    - u_logic._019_ DFFHQNx1_ASAP7_75t_L + PLACED ( 42800 810 ) FS ;
    - u_logic._020_ DFFHQNx1_ASAP7_75t_L + PLACED ( 45000 810 ) FS ;
    - u_logic._021_ NAND2xp5_ASAP7_75t_L + PLACED ( 47200 810 ) FS ;
    - u_logic._022_ NAND2xp5_ASAP7_75t_L + PLACED ( 49400 810 ) FS ;
    - u_logic._023_ NAND2xp5_ASAP7_75t_L + PLACED ( 51600 810 ) FS ;
    - u_logic._024_ AO21x1_ASAP7_75t_L + PLACED ( 53800 810 ) FS ;
    - u_logic._025_ DFFHQNx1_ASAP7_75t_L + PLACED ( 56000 810 ) FS ;
    - u_logic._026_ INVx1_ASAP7_75t_L + PLACED ( 58200 810 ) FS ;
    - u_logic._027_ INVx1_ASAP7_75t_L + PLACED ( 1000 3510 ) FS ;
    - u_logic._028_ NAND2xp5_ASAP7_75t_L + PLACED ( 3200 3510 ) FS ;
    - u_logic._029_ AO21x1_ASAP7_75t_L + PLACED ( 5400 3510 ) FS ;
    - u_logic._030_ INVx1_ASAP7_75t_L + PLACED ( 7600 3510 ) FS ;
    - u_logic._031_ BUFx2_ASAP7_75t_L + PLACED ( 9800 3510 ) FS ;
    - u_logic._032_ INVx1_ASAP7_75t_L + PLACED ( 12000 3510 ) FS ;
    - u_logic._033_ BUFx2_ASAP7_75t_L + PLACED ( 14200 3510 ) FS ;
    - u_logic._034_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16400 3510 ) FS ;
    - u_logic._035_ AO21x1_ASAP7_75t_L + PLACED ( 18600 3510 ) FS ;
    - u_logic._036_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20800 3510 ) FS ;
    - u_logic._037_ DFFHQNx1_ASAP7_75t_L + PLACED ( 23000 3510 ) FS ;
    - u_logic._038_ DFFHQNx1_ASAP7_75t_L + PLACED ( 25200 3510 ) FS ;
    - u_logic._039_ AO21x1_ASAP7_75t_L + PLACED ( 27400 3510 ) FS ;
    - u_logic._040_ DFFHQNx1_ASAP7_75t_L + PLACED ( 29600 3510 ) FS ;
    - u_logic._041_ NAND2xp5_ASAP7_75t_L + PLACED ( 31800 3510 ) FS ;
    - u_logic._042_ BUFx2_ASAP7_75t_L + PLACED ( 34000 3510 ) FS ;
    - u_logic._043_ INVx1_ASAP7_75t_L + PLACED ( 36200 3510 ) FS ;
    - u_logic._044_ INVx1_ASAP7_75t_L + PLACED ( 38400 3510 ) FS ;
    - u_logic._045_ NAND2xp5_ASAP7_75t_L + PLACED ( 40600 3510 ) FS ;
    - u_logic._046_ DFFHQNx1_ASAP7_75t_L + PLACED ( 42800 3510 ) FS ;
    - u_logic._047_ NAND2xp5_ASAP7_75t_L + PLACED ( 45000 3510 ) FS ;
    - u_logic._048_ BUFx2_ASAP7_75t_L + PLACED ( 47200 3510 ) FS ;
    - u_logic._049_ DFFHQNx1_ASAP7_75t_L + PLACED ( 49400 3510 ) FS ;
    - u_logic._050_ BUFx2_ASAP7_75t_L + PLACED ( 51600 3510 ) FS ;
    - u_logic._051_ DFFHQNx1_ASAP7_75t_L + PLACED ( 53800 3510 ) FS ;
    - u_logic._052_ AO21x1_ASAP7_75t_L + PLACED ( 56000 3510 ) FS ;
    - u_logic._053_ DFFHQNx1_ASAP7_75t_L + PLACED ( 58200 3510 ) FS ;
    - u_logic._054_ AO21x1_ASAP7_75t_L + PLACED ( 1000 6210 ) FS ;
    - u_logic._055_ BUFx2_ASAP7_75t_L + PLACED ( 3200 6210 ) FS ;
    - u_logic._056_ AO21x1_ASAP7_75t_L + PLACED ( 5400 6210 ) FS ;
    - u_logic._057_ AO21x1_ASAP7_75t_L + PLACED ( 7600 6210 ) FS ;
    - u_logic._058_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9800 6210 ) FS ;
    - u_logic._059_ AO21x1_ASAP7_75t_L + PLACED ( 12000 6210 ) FS ;
    - u_logic._060_ NAND2xp5_ASAP7_75t_L + PLACED ( 14200 6210 ) FS ;
    - u_logic._061_ BUFx2_ASAP7_75t_L + PLACED ( 16400 6210 ) FS ;
    - u_logic._062_ INVx1_ASAP7_75t_L + PLACED ( 18600 6210 ) FS ;
    - u_logic._063_ BUFx2_ASAP7_75t_L + PLACED ( 20800 6210 ) FS ;
    - u_logic._064_ AO21x1_ASAP7_75t_L + PLACED ( 23000 6210 ) FS ;
    - u_logic._065_ NAND2xp5_ASAP7_75t_L + PLACED ( 25200 6210 ) FS ;
    - u_logic._066_ BUFx2_ASAP7_75t_L + PLACED ( 27400 6210 ) FS ;
    - u_logic._067_ AO21x1_ASAP7_75t_L + PLACED ( 29600 6210 ) FS ;
    - u_logic._068_ AO21x1_ASAP7_75t_L + PLACED ( 31800 6210 ) FS ;
    - u_logic._069_ AO21x1_ASAP7_75t_L + PLACED ( 34000 6210 ) FS ;
    - u_logic._070_ INVx1_ASAP7_75t_L + PLACED ( 36200 6210 ) FS ;
    - u_logic._071_ NAND2xp5_ASAP7_75t_L + PLACED ( 38400 6210 ) FS ;
    - u_logic._072_ AO21x1_ASAP7_75t_L + PLACED ( 40600 6210 ) FS ;
    - u_logic._073_ BUFx2_ASAP7_75t_L + PLACED ( 42800 6210 ) FS ;
    - u_logic._074_ BUFx2_ASAP7_75t_L + PLACED ( 45000 6210 ) FS ;
    - u_logic._075_ INVx1_ASAP7_75t_L + PLACED ( 47200 6210 ) FS ;
    - u_logic._076_ INVx1_ASAP7_75t_L + PLACED ( 49400 6210 ) FS ;
    - u_logic._077_ DFFHQNx1_ASAP7_75t_L + PLACED ( 51600 6210 ) FS ;
    - u_logic._078_ DFFHQNx1_ASAP7_75t_L + PLACED ( 53800 6210 ) FS ;
    - u_logic._079_ INVx1_ASAP7_75t_L + PLACED ( 56000 6210 ) FS ;
    - u_logic._080_ BUFx2_ASAP7_75t_L + PLACED ( 58200 6210 ) FS ;
    - u_logic._081_ INVx1_ASAP7_75t_L + PLACED ( 1000 8910 ) FS ;
    - u_logic._082_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3200 8910 ) FS ;
    - u_logic._083_ NAND2xp5_ASAP7_75t_L + PLACED ( 5400 8910 ) FS ;
    - u_logic._084_ INVx1_ASAP7_75t_L + PLACED ( 7600 8910 ) FS ;
    - u_logic._085_ BUFx2_ASAP7_75t_L + PLACED ( 9800 8910 ) FS ;
    - u_logic._086_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 8910 ) FS ;
    - u_logic._087_ DFFHQNx1_ASAP7_75t_L + PLACED ( 23000 8910 ) FS ;
    - u_logic._088_ INVx1_ASAP7_75t_L + PLACED ( 25200 8910 ) FS ;
    - u_logic._089_ INVx1_ASAP7_75t_L + PLACED ( 27400 8910 ) FS ;
    - u_logic._090_ AO21x1_ASAP7_75t_L + PLACED ( 29600 8910 ) FS ;
    - u_logic._091_ AO21x1_ASAP7_75t_L + PLACED ( 31800 8910 ) FS ;
    - u_logic._092_ INVx1_ASAP7_75t_L + PLACED ( 34000 8910 ) FS ;
    - u_logic._093_ DFFHQNx1_ASAP7_75t_L + PLACED ( 36200 8910 ) FS ;
    - u_logic._094_ AO21x1_ASAP7_75t_L + PLACED ( 47200 8910 ) FS ;
    - u_logic._095_ BUFx2_ASAP7_75t_L + PLACED ( 49400 8910 ) FS ;
    - u_logic._096_ AO21x1_ASAP7_75t_L + PLACED ( 51600 8910 ) FS ;
    - u_logic._097_ BUFx2_ASAP7_75t_L + PLACED ( 53800 8910 ) FS ;
    - u_logic._098_ AO21x1_ASAP7_75t_L + PLACED ( 56000 8910 ) FS ;
    - u_logic._099_ NAND2xp5_ASAP7_75t_L + PLACED ( 58200 8910 ) FS ;
    - u_logic._100_ INVx1_ASAP7_75t_L + PLACED ( 1000 11610 ) FS ;
    - u_logic._101_ BUFx2_ASAP7_75t_L + PLACED ( 3200 11610 ) FS ;
    - u_logic._102_ INVx1_ASAP7_75t_L + PLACED ( 5400 11610 ) FS ;
    - u_logic._103_ INVx1_ASAP7_75t_L + PLACED ( 7600 11610 ) FS ;
    - u_logic._104_ INVx1_ASAP7_75t_L + PLACED ( 9800 11610 ) FS ;
    - u_logic._105_ AO21x1_ASAP7_75t_L + PLACED ( 12000 11610 ) FS ;
    - u_logic._106_ AO21x1_ASAP7_75t_L + PLACED ( 23000 11610 ) FS ;
    - u_logic._107_ INVx1_ASAP7_75t_L + PLACED ( 25200 11610 ) FS ;
    - u_logic._108_ NAND2xp5_ASAP7_75t_L + PLACED ( 27400 11610 ) FS ;
    - u_logic._109_ DFFHQNx1_ASAP7_75t_L + PLACED ( 29600 11610 ) FS ;
    - u_logic._110_ BUFx2_ASAP7_75t_L + PLACED ( 31800 11610 ) FS ;
    - u_logic._111_ AO21x1_ASAP7_75t_L + PLACED ( 34000 11610 ) FS ;
    - u_logic._112_ BUFx2_ASAP7_75t_L + PLACED ( 36200 11610 ) FS ;
    - u_logic._113_ NAND2xp5_ASAP7_75t_L + PLACED ( 47200 11610 ) FS ;
    - u_logic._114_ INVx1_ASAP7_75t_L + PLACED ( 49400 11610 ) FS ;
    - u_logic._115_ BUFx2_ASAP7_75t_L + PLACED ( 51600 11610 ) FS ;
    - u_logic._116_ BUFx2_ASAP7_75t_L + PLACED ( 53800 11610 ) FS ;
    - u_logic._117_ BUFx2_ASAP7_75t_L + PLACED ( 56000 11610 ) FS ;
    - u_logic._118_ NAND2xp5_ASAP7_75t_L + PLACED ( 58200 11610 ) FS ;
    - u_logic._119_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 14310 ) FS ;
    - u_logic._120_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3200 14310 ) FS ;
    - u_logic._121_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 14310 ) FS ;
    - u_logic._122_ AO21x1_ASAP7_75t_L + PLACED ( 7600 14310 ) FS ;
    - u_logic._123_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9800 14310 ) FS ;
    - u_logic._124_ AO21x1_ASAP7_75t_L + PLACED ( 12000 14310 ) FS ;
    - u_logic._125_ AO21x1_ASAP7_75t_L + PLACED ( 14200 14310 ) FS ;
    - u_logic._126_ INVx1_ASAP7_75t_L + PLACED ( 16400 14310 ) FS ;
    - u_logic._127_ AO21x1_ASAP7_75t_L + PLACED ( 18600 14310 ) FS ;
    - u_logic._128_ AO21x1_ASAP7_75t_L + PLACED ( 20800 14310 ) FS ;
    - u_logic._129_ BUFx2_ASAP7_75t_L + PLACED ( 23000 14310 ) FS ;
    - u_logic._130_ DFFHQNx1_ASAP7_75t_L + PLACED ( 25200 14310 ) FS ;
    - u_logic._131_ NAND2xp5_ASAP7_75t_L + PLACED ( 27400 14310 ) FS ;
    - u_logic._132_ BUFx2_ASAP7_75t_L + PLACED ( 29600 14310 ) FS ;
    - u_logic._133_ DFFHQNx1_ASAP7_75t_L + PLACED ( 31800 14310 ) FS ;
    - u_logic._134_ BUFx2_ASAP7_75t_L + PLACED ( 34000 14310 ) FS ;
    - u_logic._135_ AO21x1_ASAP7_75t_L + PLACED ( 36200 14310 ) FS ;
    - u_logic._136_ BUFx2_ASAP7_75t_L + PLACED ( 38400 14310 ) FS ;
    - u_logic._137_ AO21x1_ASAP7_75t_L + PLACED ( 40600 14310 ) FS ;
    - u_logic._138_ BUFx2_ASAP7_75t_L + PLACED ( 42800 14310 ) FS ;
    - u_logic._139_ INVx1_ASAP7_75t_L + PLACED ( 45000 14310 ) FS ;
    - u_logic._140_ DFFHQNx1_ASAP7_75t_L + PLACED ( 47200 14310 ) FS ;
    - u_logic._141_ AO21x1_ASAP7_75t_L + PLACED ( 49400 14310 ) FS ;
    - u_logic._142_ BUFx2_ASAP7_75t_L + PLACED ( 51600 14310 ) FS ;
    - u_logic._143_ INVx1_ASAP7_75t_L + PLACED ( 53800 14310 ) FS ;
    - u_logic._144_ DFFHQNx1_ASAP7_75t_L + PLACED ( 56000 14310 ) FS ;
    - u_logic._145_ AO21x1_ASAP7_75t_L + PLACED ( 58200 14310 ) FS ;
    - u_logic._146_ AO21x1_ASAP7_75t_L + PLACED ( 1000 17010 ) FS ;
    - u_logic._147_ NAND2xp5_ASAP7_75t_L + PLACED ( 3200 17010 ) FS ;
    - u_logic._148_ INVx1_ASAP7_75t_L + PLACED ( 5400 17010 ) FS ;
    - u_logic._149_ BUFx2_ASAP7_75t_L + PLACED ( 7600 17010 ) FS ;
    - u_logic._150_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9800 17010 ) FS ;
    - u_logic._151_ BUFx2_ASAP7_75t_L + PLACED ( 12000 17010 ) FS ;
    - u_logic._152_ BUFx2_ASAP7_75t_L + PLACED ( 14200 17010 ) FS ;
    - u_logic._153_ AO21x1_ASAP7_75t_L + PLACED ( 16400 17010 ) FS ;
    - u_logic._154_ BUFx2_ASAP7_75t_L + PLACED ( 18600 17010 ) FS ;
    - u_logic._155_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20800 17010 ) FS ;
    - u_logic._156_ INVx1_ASAP7_75t_L + PLACED ( 23000 17010 ) FS ;
    - u_logic._157_ AO21x1_ASAP7_75t_L + PLACED ( 25200 17010 ) FS ;
    - u_logic._158_ INVx1_ASAP7_75t_L + PLACED ( 27400 17010 ) FS ;
    - u_logic._159_ INVx1_ASAP7_75t_L + PLACED ( 29600 17010 ) FS ;
    - u_logic._160_ BUFx2_ASAP7_75t_L + PLACED ( 31800 17010 ) FS ;
    - u_logic._161_ BUFx2_ASAP7_75t_L + PLACED ( 34000 17010 ) FS ;
    - u_logic._162_ DFFHQNx1_ASAP7_75t_L + PLACED ( 36200 17010 ) FS ;
    - u_logic._163_ BUFx2_ASAP7_75t_L + PLACED ( 38400 17010 ) FS ;
    - u_logic._164_ AO21x1_ASAP7_75t_L + PLACED ( 40600 17010 ) FS ;
    - u_logic._165_ AO21x1_ASAP7_75t_L + PLACED ( 42800 17010 ) FS ;
    - u_logic._166_ BUFx2_ASAP7_75t_L + PLACED ( 45000 17010 ) FS ;
    - u_logic._167_ NAND2xp5_ASAP7_75t_L + PLACED ( 47200 17010 ) FS ;
    - u_logic._168_ BUFx2_ASAP7_75t_L + PLACED ( 49400 17010 ) FS ;
    - u_logic._169_ NAND2xp5_ASAP7_75t_L + PLACED ( 51600 17010 ) FS ;
    - u_logic._170_ BUFx2_ASAP7_75t_L + PLACED ( 53800 17010 ) FS ;
    - u_logic._171_ BUFx2_ASAP7_75t_L + PLACED ( 56000 17010 ) FS ;
    - u_logic._172_ AO21x1_ASAP7_75t_L + PLACED ( 58200 17010 ) FS ;
    - u_logic._173_ BUFx2_ASAP7_75t_L + PLACED ( 1000 19710 ) FS ;
    - u_logic._174_ BUFx2_ASAP7_75t_L + PLACED ( 3200 19710 ) FS ;
    - u_logic._175_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 19710 ) FS ;
    - u_logic._176_ INVx1_ASAP7_75t_L + PLACED ( 7600 19710 ) FS ;
    - u_logic._177_ INVx1_ASAP7_75t_L + PLACED ( 9800 19710 ) FS ;
    - u_logic._178_ AO21x1_ASAP7_75t_L + PLACED ( 12000 19710 ) FS ;
    - u_logic._179_ NAND2xp5_ASAP7_75t_L + PLACED ( 14200 19710 ) FS ;
    - u_logic._180_ BUFx2_ASAP7_75t_L + PLACED ( 16400 19710 ) FS ;
    - u_logic._181_ AO21x1_ASAP7_75t_L + PLACED ( 18600 19710 ) FS ;
    - u_logic._182_ NAND2xp5_ASAP7_75t_L + PLACED ( 20800 19710 ) FS ;
    - u_logic._183_ BUFx2_ASAP7_75t_L + PLACED ( 23000 19710 ) FS ;
    - u_logic._184_ NAND2xp5_ASAP7_75t_L + PLACED ( 25200 19710 ) FS ;
    - u_logic._185_ BUFx2_ASAP7_75t_L + PLACED ( 27400 19710 ) FS ;
    - u_logic._186_ NAND2xp5_ASAP7_75t_L + PLACED ( 29600 19710 ) FS ;
    - u_logic._187_ DFFHQNx1_ASAP7_75t_L + PLACED ( 31800 19710 ) FS ;
    - u_logic._188_ INVx1_ASAP7_75t_L + PLACED ( 34000 19710 ) FS ;
    - u_logic._189_ INVx1_ASAP7_75t_L + PLACED ( 36200 19710 ) FS ;
    - u_logic._190_ AO21x1_ASAP7_75t_L + PLACED ( 38400 19710 ) FS ;
    - u_logic._191_ BUFx2_ASAP7_75t_L + PLACED ( 40600 19710 ) FS ;
    - u_logic._192_ BUFx2_ASAP7_75t_L + PLACED ( 42800 19710 ) FS ;
    - u_logic._193_ NAND2xp5_ASAP7_75t_L + PLACED ( 45000 19710 ) FS ;
    - u_logic._194_ DFFHQNx1_ASAP7_75t_L + PLACED ( 47200 19710 ) FS ;
    - u_logic._195_ NAND2xp5_ASAP7_75t_L + PLACED ( 49400 19710 ) FS ;
    - u_logic._196_ INVx1_ASAP7_75t_L + PLACED ( 51600 19710 ) FS ;
    - u_logic._197_ BUFx2_ASAP7_75t_L + PLACED ( 53800 19710 ) FS ;
    - u_logic._198_ NAND2xp5_ASAP7_75t_L + PLACED ( 56000 19710 ) FS ;
    - u_logic._199_ AO21x1_ASAP7_75t_L + PLACED ( 58200 19710 ) FS ;
    - u_logic._200_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 22410 ) FS ;
    - u_logic._201_ BUFx2_ASAP7_75t_L + PLACED ( 3200 22410 ) FS ;
    - u_logic._202_ NAND2xp5_ASAP7_75t_L + PLACED ( 5400 22410 ) FS ;
    - u_logic._203_ INVx1_ASAP7_75t_L + PLACED ( 7600 22410 ) FS ;
    - u_logic._204_ INVx1_ASAP7_75t_L + PLACED ( 9800 22410 ) FS ;
    - u_logic._205_ AO21x1_ASAP7_75t_L + PLACED ( 12000 22410 ) FS ;
    - u_logic._206_ NAND2xp5_ASAP7_75t_L + PLACED ( 14200 22410 ) FS ;
    - u_logic._207_ BUFx2_ASAP7_75t_L + PLACED ( 16400 22410 ) FS ;
    - u_logic._208_ AO21x1_ASAP7_75t_L + PLACED ( 18600 22410 ) FS ;
    - u_logic._209_ NAND2xp5_ASAP7_75t_L + PLACED ( 20800 22410 ) FS ;
    - u_logic._210_ BUFx2_ASAP7_75t_L + PLACED ( 23000 22410 ) FS ;
    - u_logic._211_ BUFx2_ASAP7_75t_L + PLACED ( 25200 22410 ) FS ;
    - u_logic._212_ INVx1_ASAP7_75t_L + PLACED ( 27400 22410 ) FS ;
    - u_logic._213_ AO21x1_ASAP7_75t_L + PLACED ( 29600 22410 ) FS ;
    - u_logic._214_ BUFx2_ASAP7_75t_L + PLACED ( 31800 22410 ) FS ;
    - u_logic._215_ AO21x1_ASAP7_75t_L + PLACED ( 34000 22410 ) FS ;
    - u_logic._216_ NAND2xp5_ASAP7_75t_L + PLACED ( 36200 22410 ) FS ;
    - u_logic._217_ DFFHQNx1_ASAP7_75t_L + PLACED ( 38400 22410 ) FS ;
    - u_logic._218_ BUFx2_ASAP7_75t_L + PLACED ( 40600 22410 ) FS ;
    - u_logic._219_ AO21x1_ASAP7_75t_L + PLACED ( 42800 22410 ) FS ;
    - u_logic._220_ BUFx2_ASAP7_75t_L + PLACED ( 45000 22410 ) FS ;
    - u_logic._221_ DFFHQNx1_ASAP7_75t_L + PLACED ( 47200 22410 ) FS ;
    - u_logic._222_ BUFx2_ASAP7_75t_L + PLACED ( 49400 22410 ) FS ;
    - u_logic._223_ DFFHQNx1_ASAP7_75t_L + PLACED ( 51600 22410 ) FS ;
    - u_logic._224_ BUFx2_ASAP7_75t_L + PLACED ( 53800 22410 ) FS ;
    - u_logic._225_ DFFHQNx1_ASAP7_75t_L + PLACED ( 56000 22410 ) FS ;
    - u_logic._226_ AO21x1_ASAP7_75t_L + PLACED ( 58200 22410 ) FS ;
    - u_logic._227_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 25110 ) FS ;
    - u_logic._228_ INVx1_ASAP7_75t_L + PLACED ( 3200 25110 ) FS ;
    - u_logic._229_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 25110 ) FS ;
    - u_logic._230_ NAND2xp5_ASAP7_75t_L + PLACED ( 7600 25110 ) FS ;
    - u_logic._231_ NAND2xp5_ASAP7_75t_L + PLACED ( 9800 25110 ) FS ;
    - u_logic._232_ INVx1_ASAP7_75t_L + PLACED ( 12000 25110 ) FS ;
    - u_logic._233_ DFFHQNx1_ASAP7_75t_L + PLACED ( 14200 25110 ) FS ;
    - u_logic._234_ AO21x1_ASAP7_75t_L + PLACED ( 16400 25110 ) FS ;
    - u_logic._235_ AO21x1_ASAP7_75t_L + PLACED ( 18600 25110 ) FS ;
    - u_logic._236_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20800 25110 ) FS ;
    - u_logic._237_ AO21x1_ASAP7_75t_L + PLACED ( 23000 25110 ) FS ;
    - u_logic._238_ NAND2xp5_ASAP7_75t_L + PLACED ( 25200 25110 ) FS ;
    - u_logic._239_ INVx1_ASAP7_75t_L + PLACED ( 27400 25110 ) FS ;
    - u_logic._240_ DFFHQNx1_ASAP7_75t_L + PLACED ( 29600 25110 ) FS ;
    - u_logic._241_ AO21x1_ASAP7_75t_L + PLACED ( 31800 25110 ) FS ;
    - u_logic._242_ BUFx2_ASAP7_75t_L + PLACED ( 34000 25110 ) FS ;
    - u_logic._243_ AO21x1_ASAP7_75t_L + PLACED ( 36200 25110 ) FS ;
    - u_logic._244_ BUFx2_ASAP7_75t_L + PLACED ( 38400 25110 ) FS ;
    - u_logic._245_ NAND2xp5_ASAP7_75t_L + PLACED ( 40600 25110 ) FS ;
    - u_logic._246_ INVx1_ASAP7_75t_L + PLACED ( 42800 25110 ) FS ;
    - u_logic._247_ AO21x1_ASAP7_75t_L + PLACED ( 45000 25110 ) FS ;
    - u_logic._248_ BUFx2_ASAP7_75t_L + PLACED ( 47200 25110 ) FS ;
    - u_logic._249_ INVx1_ASAP7_75t_L + PLACED ( 49400 25110 ) FS ;
    - u_logic._250_ NAND2xp5_ASAP7_75t_L + PLACED ( 51600 25110 ) FS ;
    - u_logic._251_ INVx1_ASAP7_75t_L + PLACED ( 53800 25110 ) FS ;
    - u_logic._252_ INVx1_ASAP7_75t_L + PLACED ( 1000 27810 ) FS ;
    - u_logic._253_ AO21x1_ASAP7_75t_L + PLACED ( 3200 27810 ) FS ;
    - u_logic._254_ NAND2xp5_ASAP7_75t_L + PLACED ( 5400 27810 ) FS ;
    - u_logic._255_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7600 27810 ) FS ;
    - u_logic._256_ AO21x1_ASAP7_75t_L + PLACED ( 9800 27810 ) FS ;
    - u_logic._257_ INVx1_ASAP7_75t_L + PLACED ( 12000 27810 ) FS ;
    - u_logic._258_ INVx1_ASAP7_75t_L + PLACED ( 14200 27810 ) FS ;
    - u_logic._259_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16400 27810 ) FS ;
    - u_logic._260_ INVx1_ASAP7_75t_L + PLACED ( 18600 27810 ) FS ;
    - u_logic._261_ NAND2xp5_ASAP7_75t_L + PLACED ( 20800 27810 ) FS ;
    - u_logic._262_ AO21x1_ASAP7_75t_L + PLACED ( 23000 27810 ) FS ;
    - u_logic._263_ BUFx2_ASAP7_75t_L + PLACED ( 25200 27810 ) FS ;
    - u_logic._264_ NAND2xp5_ASAP7_75t_L + PLACED ( 27400 27810 ) FS ;
    - u_logic._265_ INVx1_ASAP7_75t_L + PLACED ( 29600 27810 ) FS ;
    - u_logic._266_ AO21x1_ASAP7_75t_L + PLACED ( 31800 27810 ) FS ;
    - u_logic._267_ AO21x1_ASAP7_75t_L + PLACED ( 34000 27810 ) FS ;
    - u_logic._268_ DFFHQNx1_ASAP7_75t_L + PLACED ( 36200 27810 ) FS ;
    - u_logic._269_ INVx1_ASAP7_75t_L + PLACED ( 38400 27810 ) FS ;
    - u_logic._270_ AO21x1_ASAP7_75t_L + PLACED ( 40600 27810 ) FS ;
    - u_logic._271_ INVx1_ASAP7_75t_L + PLACED ( 42800 27810 ) FS ;
    - u_logic._272_ BUFx2_ASAP7_75t_L + PLACED ( 45000 27810 ) FS ;
    - u_logic._273_ NAND2xp5_ASAP7_75t_L + PLACED ( 47200 27810 ) FS ;
    - u_logic._274_ BUFx2_ASAP7_75t_L + PLACED ( 49400 27810 ) FS ;
    - u_logic._275_ AO21x1_ASAP7_75t_L + PLACED ( 51600 27810 ) FS ;
    - u_logic._276_ DFFHQNx1_ASAP7_75t_L + PLACED ( 53800 27810 ) FS ;
    - u_logic._277_ INVx1_ASAP7_75t_L + PLACED ( 1000 30510 ) FS ;
    - u_logic._278_ BUFx2_ASAP7_75t_L + PLACED ( 3200 30510 ) FS ;
    - u_logic._279_ NAND2xp5_ASAP7_75t_L + PLACED ( 5400 30510 ) FS ;
    - u_logic._280_ NAND2xp5_ASAP7_75t_L + PLACED ( 7600 30510 ) FS ;
    - u_logic._281_ INVx1_ASAP7_75t_L + PLACED ( 9800 30510 ) FS ;
    - u_logic._282_ AO21x1_ASAP7_75t_L + PLACED ( 12000 30510 ) FS ;
    - u_logic._283_ INVx1_ASAP7_75t_L + PLACED ( 14200 30510 ) FS ;
    - u_logic._284_ NAND2xp5_ASAP7_75t_L + PLACED ( 16400 30510 ) FS ;
    - u_logic._285_ NAND2xp5_ASAP7_75t_L + PLACED ( 18600 30510 ) FS ;
    - u_logic._286_ BUFx2_ASAP7_75t_L + PLACED ( 20800 30510 ) FS ;
    - u_logic._287_ NAND2xp5_ASAP7_75t_L + PLACED ( 23000 30510 ) FS ;
    - u_logic._288_ INVx1_ASAP7_75t_L + PLACED ( 25200 30510 ) FS ;
    - u_logic._289_ DFFHQNx1_ASAP7_75t_L + PLACED ( 27400 30510 ) FS ;
    - u_logic._290_ AO21x1_ASAP7_75t_L + PLACED ( 29600 30510 ) FS ;
    - u_logic._291_ DFFHQNx1_ASAP7_75t_L + PLACED ( 31800 30510 ) FS ;
    - u_logic._292_ INVx1_ASAP7_75t_L + PLACED ( 34000 30510 ) FS ;
    - u_logic._293_ BUFx2_ASAP7_75t_L + PLACED ( 36200 30510 ) FS ;
    - u_logic._294_ NAND2xp5_ASAP7_75t_L + PLACED ( 38400 30510 ) FS ;
    - u_logic._295_ BUFx2_ASAP7_75t_L + PLACED ( 40600 30510 ) FS ;
    - u_logic._296_ AO21x1_ASAP7_75t_L + PLACED ( 42800 30510 ) FS ;
    - u_logic._297_ AO21x1_ASAP7_75t_L + PLACED ( 45000 30510 ) FS ;
    - u_logic._298_ AO21x1_ASAP7_75t_L + PLACED ( 47200 30510 ) FS ;
    - u_logic._299_ DFFHQNx1_ASAP7_75t_L + PLACED ( 49400 30510 ) FS ;
    - u_logic._300_ INVx1_ASAP7_75t_L + PLACED ( 51600 30510 ) FS ;
    - u_logic._301_ DFFHQNx1_ASAP7_75t_L + PLACED ( 53800 30510 ) FS ;
    - u_logic._302_ BUFx2_ASAP7_75t_L + PLACED ( 1000 33210 ) FS ;
    - u_logic._303_ INVx1_ASAP7_75t_L + PLACED ( 3200 33210 ) FS ;
    - u_logic._304_ INVx1_ASAP7_75t_L + PLACED ( 5400 33210 ) FS ;
    - u_logic._305_ NAND2xp5_ASAP7_75t_L + PLACED ( 7600 33210 ) FS ;
    - u_logic._306_ INVx1_ASAP7_75t_L + PLACED ( 9800 33210 ) FS ;
    - u_logic._307_ INVx1_ASAP7_75t_L + PLACED ( 12000 33210 ) FS ;
    - u_logic._308_ INVx1_ASAP7_75t_L + PLACED ( 14200 33210 ) FS ;
    - u_logic._309_ INVx1_ASAP7_75t_L + PLACED ( 16400 33210 ) FS ;
    - u_logic._310_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18600 33210 ) FS ;
    - u_logic._311_ INVx1_ASAP7_75t_L + PLACED ( 20800 33210 ) FS ;
    - u_logic._312_ INVx1_ASAP7_75t_L + PLACED ( 23000 33210 ) FS ;
    - u_logic._313_ AO21x1_ASAP7_75t_L + PLACED ( 25200 33210 ) FS ;
    - u_logic._314_ AO21x1_ASAP7_75t_L + PLACED ( 27400 33210 ) FS ;
    - u_logic._315_ DFFHQNx1_ASAP7_75t_L + PLACED ( 29600 33210 ) FS ;
    - u_logic._316_ BUFx2_ASAP7_75t_L + PLACED ( 31800 33210 ) FS ;
    - u_logic._317_ NAND2xp5_ASAP7_75t_L + PLACED ( 34000 33210 ) FS ;
    - u_logic._318_ BUFx2_ASAP7_75t_L + PLACED ( 36200 33210 ) FS ;
    - u_logic._319_ INVx1_ASAP7_75t_L + PLACED ( 38400 33210 ) FS ;
    - u_logic._320_ BUFx2_ASAP7_75t_L + PLACED ( 40600 33210 ) FS ;
    - u_logic._321_ DFFHQNx1_ASAP7_75t_L + PLACED ( 42800 33210 ) FS ;
    - u_logic._322_ DFFHQNx1_ASAP7_75t_L + PLACED ( 45000 33210 ) FS ;
    - u_logic._323_ AO21x1_ASAP7_75t_L + PLACED ( 47200 33210 ) FS ;
    - u_logic._324_ BUFx2_ASAP7_75t_L + PLACED ( 49400 33210 ) FS ;
    - u_logic._325_ BUFx2_ASAP7_75t_L + PLACED ( 51600 33210 ) FS ;
    - u_logic._326_ BUFx2_ASAP7_75t_L + PLACED ( 53800 33210 ) FS ;
    - u_logic._327_ NAND2xp5_ASAP7_75t_L + PLACED ( 1000 35910 ) FS ;
    - u_logic._328_ BUFx2_ASAP7_75t_L + PLACED ( 3200 35910 ) FS ;
    - u_logic._329_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 35910 ) FS ;
    - u_logic._330_ INVx1_ASAP7_75t_L + PLACED ( 7600 35910 ) FS ;
    - u_logic._331_ NAND2xp5_ASAP7_75t_L + PLACED ( 9800 35910 ) FS ;
    - u_logic._332_ AO21x1_ASAP7_75t_L + PLACED ( 12000 35910 ) FS ;
    - u_logic._333_ INVx1_ASAP7_75t_L + PLACED ( 14200 35910 ) FS ;
    - u_logic._334_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16400 35910 ) FS ;
    - u_logic._335_ INVx1_ASAP7_75t_L + PLACED ( 18600 35910 ) FS ;
    - u_logic._336_ AO21x1_ASAP7_75t_L + PLACED ( 20800 35910 ) FS ;
    - u_logic._337_ NAND2xp5_ASAP7_75t_L + PLACED ( 23000 35910 ) FS ;
    - u_logic._338_ INVx1_ASAP7_75t_L + PLACED ( 25200 35910 ) FS ;
    - u_logic._339_ BUFx2_ASAP7_75t_L + PLACED ( 27400 35910 ) FS ;
    - u_logic._340_ DFFHQNx1_ASAP7_75t_L + PLACED ( 29600 35910 ) FS ;
    - u_logic._341_ AO21x1_ASAP7_75t_L + PLACED ( 31800 35910 ) FS ;
    - u_logic._342_ AO21x1_ASAP7_75t_L + PLACED ( 34000 35910 ) FS ;
    - u_logic._343_ DFFHQNx1_ASAP7_75t_L + PLACED ( 36200 35910 ) FS ;
    - u_logic._344_ INVx1_ASAP7_75t_L + PLACED ( 38400 35910 ) FS ;
    - u_logic._345_ AO21x1_ASAP7_75t_L + PLACED ( 40600 35910 ) FS ;
    - u_logic._346_ DFFHQNx1_ASAP7_75t_L + PLACED ( 42800 35910 ) FS ;
    - u_logic._347_ INVx1_ASAP7_75t_L + PLACED ( 45000 35910 ) FS ;
    - u_logic._348_ BUFx2_ASAP7_75t_L + PLACED ( 47200 35910 ) FS ;
    - u_logic._349_ DFFHQNx1_ASAP7_75t_L + PLACED ( 49400 35910 ) FS ;
    - u_logic._350_ BUFx2_ASAP7_75t_L + PLACED ( 51600 35910 ) FS ;
    - u_logic._351_ DFFHQNx1_ASAP7_75t_L + PLACED ( 53800 35910 ) FS ;
    - u_logic._352_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 38610 ) FS ;
    - u_logic._353_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3200 38610 ) FS ;
    - u_logic._354_ INVx1_ASAP7_75t_L + PLACED ( 5400 38610 ) FS ;
    - u_logic._355_ NAND2xp5_ASAP7_75t_L + PLACED ( 7600 38610 ) FS ;
    - u_logic._356_ NAND2xp5_ASAP7_75t_L + PLACED ( 9800 38610 ) FS ;
    - u_logic._357_ AO21x1_ASAP7_75t_L + PLACED ( 12000 38610 ) FS ;
    - u_logic._358_ BUFx2_ASAP7_75t_L + PLACED ( 14200 38610 ) FS ;
    - u_logic._359_ AO21x1_ASAP7_75t_L + PLACED ( 16400 38610 ) FS ;
    - u_logic._360_ INVx1_ASAP7_75t_L + PLACED ( 18600 38610 ) FS ;
    - u_logic._361_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20800 38610 ) FS ;
    - u_logic._362_ NAND2xp5_ASAP7_75t_L + PLACED ( 23000 38610 ) FS ;
    - u_logic._363_ DFFHQNx1_ASAP7_75t_L + PLACED ( 25200 38610 ) FS ;
    - u_logic._364_ NAND2xp5_ASAP7_75t_L + PLACED ( 27400 38610 ) FS ;
    - u_logic._365_ INVx1_ASAP7_75t_L + PLACED ( 29600 38610 ) FS ;
    - u_logic._366_ BUFx2_ASAP7_75t_L + PLACED ( 31800 38610 ) FS ;
    - u_logic._367_ BUFx2_ASAP7_75t_L + PLACED ( 34000 38610 ) FS ;
    - u_logic._368_ AO21x1_ASAP7_75t_L + PLACED ( 36200 38610 ) FS ;
    - u_logic._369_ BUFx2_ASAP7_75t_L + PLACED ( 38400 38610 ) FS ;
    - u_logic._370_ INVx1_ASAP7_75t_L + PLACED ( 40600 38610 ) FS ;
    - u_logic._371_ DFFHQNx1_ASAP7_75t_L + PLACED ( 42800 38610 ) FS ;
    - u_logic._372_ INVx1_ASAP7_75t_L + PLACED ( 45000 38610 ) FS ;
    - u_logic._373_ AO21x1_ASAP7_75t_L + PLACED ( 47200 38610 ) FS ;
    - u_logic._374_ DFFHQNx1_ASAP7_75t_L + PLACED ( 49400 38610 ) FS ;
    - u_logic._375_ INVx1_ASAP7_75t_L + PLACED ( 51600 38610 ) FS ;
    - u_logic._376_ BUFx2_ASAP7_75t_L + PLACED ( 53800 38610 ) FS ;
    - u_logic._377_ AO21x1_ASAP7_75t_L + PLACED ( 1000 41310 ) FS ;
    - u_logic._378_ AO21x1_ASAP7_75t_L + PLACED ( 3200 41310 ) FS ;
    - u_logic._379_ INVx1_ASAP7_75t_L + PLACED ( 5400 41310 ) FS ;
    - u_logic._380_ AO21x1_ASAP7_75t_L + PLACED ( 7600 41310 ) FS ;
    - u_logic._381_ INVx1_ASAP7_75t_L + PLACED ( 9800 41310 ) FS ;
    - u_logic._382_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 41310 ) FS ;
    - u_logic._383_ NAND2xp5_ASAP7_75t_L + PLACED ( 14200 41310 ) FS ;
    - u_logic._384_ NAND2xp5_ASAP7_75t_L + PLACED ( 16400 41310 ) FS ;
    - u_logic._385_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18600 41310 ) FS ;
    - u_logic._386_ INVx1_ASAP7_75t_L + PLACED ( 20800 41310 ) FS ;
    - u_logic._387_ AO21x1_ASAP7_75t_L + PLACED ( 23000 41310 ) FS ;
    - u_logic._388_ INVx1_ASAP7_75t_L + PLACED ( 25200 41310 ) FS ;
    - u_logic._389_ AO21x1_ASAP7_75t_L + PLACED ( 27400 41310 ) FS ;
    - u_logic._390_ INVx1_ASAP7_75t_L + PLACED ( 29600 41310 ) FS ;
    - u_logic._391_ DFFHQNx1_ASAP7_75t_L + PLACED ( 31800 41310 ) FS ;
    - u_logic._392_ NAND2xp5_ASAP7_75t_L + PLACED ( 34000 41310 ) FS ;
    - u_logic._393_ INVx1_ASAP7_75t_L + PLACED ( 36200 41310 ) FS ;
    - u_logic._394_ BUFx2_ASAP7_75t_L + PLACED ( 38400 41310 ) FS ;
    - u_logic._395_ INVx1_ASAP7_75t_L + PLACED ( 40600 41310 ) FS ;
    - u_logic._396_ INVx1_ASAP7_75t_L + PLACED ( 42800 41310 ) FS ;
    - u_logic._397_ INVx1_ASAP7_75t_L + PLACED ( 45000 41310 ) FS ;
    - u_logic._398_ DFFHQNx1_ASAP7_75t_L + PLACED ( 47200 41310 ) FS ;
    - u_logic._399_ BUFx2_ASAP7_75t_L + PLACED ( 49400 41310 ) FS ;
    - u_logic._400_ AO21x1_ASAP7_75t_L + PLACED ( 51600 41310 ) FS ;
    - u_logic._401_ BUFx2_ASAP7_75t_L + PLACED ( 53800 41310 ) FS ;
    - u_logic._402_ INVx1_ASAP7_75t_L + PLACED ( 1000 44010 ) FS ;
    - u_logic._403_ INVx1_ASAP7_75t_L + PLACED ( 3200 44010 ) FS ;
    - u_logic._404_ AO21x1_ASAP7_75t_L + PLACED ( 5400 44010 ) FS ;
    - u_logic._405_ AO21x1_ASAP7_75t_L + PLACED ( 7600 44010 ) FS ;
    - u_logic._406_ AO21x1_ASAP7_75t_L + PLACED ( 9800 44010 ) FS ;
    - u_logic._407_ NAND2xp5_ASAP7_75t_L + PLACED ( 12000 44010 ) FS ;
    - u_logic._408_ INVx1_ASAP7_75t_L + PLACED ( 14200 44010 ) FS ;
    - u_logic._409_ AO21x1_ASAP7_75t_L + PLACED ( 16400 44010 ) FS ;
    - u_logic._410_ INVx1_ASAP7_75t_L + PLACED ( 18600 44010 ) FS ;
    - u_logic._411_ AO21x1_ASAP7_75t_L + PLACED ( 20800 44010 ) FS ;
    - u_logic._412_ INVx1_ASAP7_75t_L + PLACED ( 23000 44010 ) FS ;
    - u_logic._413_ AO21x1_ASAP7_75t_L + PLACED ( 25200 44010 ) FS ;
    - u_logic._414_ BUFx2_ASAP7_75t_L + PLACED ( 27400 44010 ) FS ;
    - u_logic._415_ AO21x1_ASAP7_75t_L + PLACED ( 29600 44010 ) FS ;
    - u_logic._416_ NAND2xp5_ASAP7_75t_L + PLACED ( 31800 44010 ) FS ;
    - u_logic._417_ INVx1_ASAP7_75t_L + PLACED ( 34000 44010 ) FS ;
    - u_logic._418_ NAND2xp5_ASAP7_75t_L + PLACED ( 36200 44010 ) FS ;
    - u_logic._419_ NAND2xp5_ASAP7_75t_L + PLACED ( 38400 44010 ) FS ;
    - u_logic._420_ NAND2xp5_ASAP7_75t_L + PLACED ( 40600 44010 ) FS ;
    - u_logic._421_ DFFHQNx1_ASAP7_75t_L + PLACED ( 42800 44010 ) FS ;
    - u_logic._422_ AO21x1_ASAP7_75t_L + PLACED ( 45000 44010 ) FS ;
    - u_logic._423_ DFFHQNx1_ASAP7_75t_L + PLACED ( 47200 44010 ) FS ;
    - u_logic._424_ BUFx2_ASAP7_75t_L + PLACED ( 49400 44010 ) FS ;
    - u_logic._425_ BUFx2_ASAP7_75t_L + PLACED ( 51600 44010 ) FS ;
    - u_logic._426_ AO21x1_ASAP7_75t_L + PLACED ( 53800 44010 ) FS ;
    - u_logic._427_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 46710 ) FS ;
    - u_logic._428_ BUFx2_ASAP7_75t_L + PLACED ( 3200 46710 ) FS ;
    - u_logic._429_ AO21x1_ASAP7_75t_L + PLACED ( 5400 46710 ) FS ;
    - u_logic._430_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7600 46710 ) FS ;
    - u_logic._431_ INVx1_ASAP7_75t_L + PLACED ( 9800 46710 ) FS ;
    - u_logic._432_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 46710 ) FS ;
    - u_logic._433_ AO21x1_ASAP7_75t_L + PLACED ( 14200 46710 ) FS ;
    - u_logic._434_ NAND2xp5_ASAP7_75t_L + PLACED ( 16400 46710 ) FS ;
    - u_logic._435_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18600 46710 ) FS ;
    - u_logic._436_ NAND2xp5_ASAP7_75t_L + PLACED ( 20800 46710 ) FS ;
    - u_logic._437_ DFFHQNx1_ASAP7_75t_L + PLACED ( 23000 46710 ) FS ;
    - u_logic._438_ AO21x1_ASAP7_75t_L + PLACED ( 25200 46710 ) FS ;
    - u_logic._439_ AO21x1_ASAP7_75t_L + PLACED ( 27400 46710 ) FS ;
    - u_logic._440_ AO21x1_ASAP7_75t_L + PLACED ( 29600 46710 ) FS ;
    - u_logic._441_ DFFHQNx1_ASAP7_75t_L + PLACED ( 31800 46710 ) FS ;
    - u_logic._442_ NAND2xp5_ASAP7_75t_L + PLACED ( 34000 46710 ) FS ;
    - u_logic._443_ DFFHQNx1_ASAP7_75t_L + PLACED ( 36200 46710 ) FS ;
    - u_logic._444_ NAND2xp5_ASAP7_75t_L + PLACED ( 38400 46710 ) FS ;
    - u_logic._445_ NAND2xp5_ASAP7_75t_L + PLACED ( 40600 46710 ) FS ;
    - u_logic._446_ INVx1_ASAP7_75t_L + PLACED ( 42800 46710 ) FS ;
    - u_logic._447_ DFFHQNx1_ASAP7_75t_L + PLACED ( 45000 46710 ) FS ;
    - u_logic._448_ DFFHQNx1_ASAP7_75t_L + PLACED ( 47200 46710 ) FS ;
    - u_logic._449_ AO21x1_ASAP7_75t_L + PLACED ( 49400 46710 ) FS ;
    - u_logic._450_ DFFHQNx1_ASAP7_75t_L + PLACED ( 51600 46710 ) FS ;
    - u_logic._451_ AO21x1_ASAP7_75t_L + PLACED ( 53800 46710 ) FS ;
    - u_control_registers.g_revision\[0\].g_low.u_tie TIELOx1_ASAP7_75t_L + FIXED ( 30000 32400 ) N ;
    - spare_revision_0_high TIEHIx1_ASAP7_75t_L + FIXED ( 30162 32400 ) N ;
    - u_control_registers.g_revision\[1\].g_low.u_tie TIELOx1_ASAP7_75t_L + FIXED ( 33000 40500 ) N ;
    - spare_revision_1_high TIEHIx1_ASAP7_75t_L + FIXED ( 33162 40500 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 28000 10800 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 28000 0 ) N ;
END PINS
NETS 6 ;
    - spare_g001_inputs ( spare_g001_input_tie_0 L ) ( spare_g001_inv_0 A ) ( spare_g001_inv_1 A ) ( spare_g001_inv_2 A ) ( spare_g001_inv_3 A ) ( spare_g001_buf_0 A ) ( spare_g001_buf_1 A ) ( spare_g001_buf_2 A ) ( spare_g001_buf_3 A ) ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B ) ( spare_g001_nand2_1 A ) ( spare_g001_nand2_1 B ) ( spare_g001_nand2_2 A ) ( spare_g001_nand2_2 B ) ( spare_g001_nand2_3 A ) ( spare_g001_nand2_3 B ) ( spare_g001_nor2_0 A ) ( spare_g001_nor2_0 B ) ( spare_g001_nor2_1 A ) ( spare_g001_nor2_1 B ) ( spare_g001_nor2_2 A ) ( spare_g001_nor2_2 B ) ( spare_g001_nor2_3 A ) ( spare_g001_nor2_3 B ) ( spare_g001_aoi22_0 A1 ) ( spare_g001_aoi22_0 A2 ) ( spare_g001_aoi22_0 B1 ) ( spare_g001_aoi22_0 B2 ) ( spare_g001_aoi22_1 A1 ) ( spare_g001_aoi22_1 A2 ) ( spare_g001_aoi22_1 B1 ) ( spare_g001_aoi22_1 B2 ) ( spare_g001_oai22_0 A1 ) ( spare_g001_oai22_0 A2 ) ( spare_g001_oai22_0 B1 ) ( spare_g001_oai22_0 B2 ) ( spare_g001_oai22_1 A1 ) ( spare_g001_oai22_1 A2 ) ( spare_g001_oai22_1 B1 ) ( spare_g001_oai22_1 B2 ) ( spare_g001_xor2_0 A ) ( spare_g001_xor2_0 B ) ( spare_g001_xnor2_0 A ) ( spare_g001_xnor2_0 B ) ( spare_g001_flop_0 D ) ( spare_g001_flop_0 SE ) ( spare_g001_flop_0 SI ) ( spare_g001_flop_1 D ) ( spare_g001_flop_1 SE ) ( spare_g001_flop_1 SI ) + USE SIGNAL ;
    - spare_g002_inputs ( spare_g002_input_tie_0 L ) ( spare_g002_inv_0 A ) ( spare_g002_inv_1 A ) ( spare_g002_inv_2 A ) ( spare_g002_inv_3 A ) ( spare_g002_buf_0 A ) ( spare_g002_buf_1 A ) ( spare_g002_buf_2 A ) ( spare_g002_buf_3 A ) ( spare_g002_nand2_0 A ) ( spare_g002_nand2_0 B ) ( spare_g002_nand2_1 A ) ( spare_g002_nand2_1 B ) ( spare_g002_nand2_2 A ) ( spare_g002_nand2_2 B ) ( spare_g002_nand2_3 A ) ( spare_g002_nand2_3 B ) ( spare_g002_nor2_0 A ) ( spare_g002_nor2_0 B ) ( spare_g002_nor2_1 A ) ( spare_g002_nor2_1 B ) ( spare_g002_nor2_2 A ) ( spare_g002_nor2_2 B ) ( spare_g002_nor2_3 A ) ( spare_g002_nor2_3 B ) ( spare_g002_aoi22_0 A1 ) ( spare_g002_aoi22_0 A2 ) ( spare_g002_aoi22_0 B1 ) ( spare_g002_aoi22_0 B2 ) ( spare_g002_aoi22_1 A1 ) ( spare_g002_aoi22_1 A2 ) ( spare_g002_aoi22_1 B1 ) ( spare_g002_aoi22_1 B2 ) ( spare_g002_oai22_0 A1 ) ( spare_g002_oai22_0 A2 ) ( spare_g002_oai22_0 B1 ) ( spare_g002_oai22_0 B2 ) ( spare_g002_oai22_1 A1 ) ( spare_g002_oai22_1 A2 ) ( spare_g002_oai22_1 B1 ) ( spare_g002_oai22_1 B2 ) ( spare_g002_xor2_0 A ) ( spare_g002_xor2_0 B ) ( spare_g002_flop_0 D ) ( spare_g002_flop_0 SE ) ( spare_g002_flop_0 SI ) ( spare_g002_flop_1 D ) ( spare_g002_flop_1 SE ) ( spare_g002_flop_1 SI ) + USE SIGNAL ;
    - _300_ ( u_control_registers.g_revision\[0\].g_low.u_tie L ) ( u_logic._000_ A ) + USE SIGNAL ;
    - _301_ ( u_control_registers.g_revision\[1\].g_low.u_tie L ) ( u_logic._001_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( spare_g001_flop_0 CLK ) ( spare_g001_flop_1 CLK ) ( spare_g002_flop_0 CLK ) ( spare_g002_flop_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
