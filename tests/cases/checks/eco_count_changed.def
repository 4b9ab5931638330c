# eco-count ECO: 150 moved, 30 resized, 20 removed, 10 added; written by make_eco_count_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 240 ;
  - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 1134 1080 ) N ;
  - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
  - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
  - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 2754 1080 ) N ;
  - u_inv4 INVx1_ASAP7_75t_R + PLACED ( 3294 1080 ) N ;
  - u_inv5 INVx1_ASAP7_75t_R + PLACED ( 3834 1080 ) N ;
  - u_inv6 INVx1_ASAP7_75t_R + PLACED ( 4374 1080 ) N ;
  - u_inv7 INVx1_ASAP7_75t_R + PLACED ( 4914 1080 ) N ;
  - u_inv8 INVx1_ASAP7_75t_R + PLACED ( 5454 1080 ) N ;
  - u_inv9 INVx1_ASAP7_75t_R + PLACED ( 5994 1080 ) N ;
  - u_inv10 INVx1_ASAP7_75t_R + PLACED ( 6534 1080 ) N ;
  - u_inv11 INVx1_ASAP7_75t_R + PLACED ( 7074 1080 ) N ;
  - u_inv12 INVx1_ASAP7_75t_R + PLACED ( 7614 1080 ) N ;
  - u_inv13 INVx1_ASAP7_75t_R + PLACED ( 8154 1080 ) N ;
  - u_inv14 INVx1_ASAP7_75t_R + PLACED ( 8694 1080 ) N ;
  - u_inv15 INVx1_ASAP7_75t_R + PLACED ( 9234 1080 ) N ;
  - u_inv16 INVx1_ASAP7_75t_R + PLACED ( 9774 1080 ) N ;
  - u_inv17 INVx1_ASAP7_75t_R + PLACED ( 10314 1080 ) N ;
  - u_inv18 INVx1_ASAP7_75t_R + PLACED ( 10854 1080 ) N ;
  - u_inv19 INVx1_ASAP7_75t_R + PLACED ( 11394 1080 ) N ;
  - u_inv20 INVx1_ASAP7_75t_R + PLACED ( 11934 1080 ) N ;
  - u_inv21 INVx1_ASAP7_75t_R + PLACED ( 12474 1080 ) N ;
  - u_inv22 INVx1_ASAP7_75t_R + PLACED ( 13014 1080 ) N ;
  - u_inv23 INVx1_ASAP7_75t_R + PLACED ( 13554 1080 ) N ;
  - u_inv24 INVx1_ASAP7_75t_R + PLACED ( 14094 1080 ) N ;
  - u_inv25 INVx1_ASAP7_75t_R + PLACED ( 14634 1080 ) N ;
  - u_inv26 INVx1_ASAP7_75t_R + PLACED ( 15174 1080 ) N ;
  - u_inv27 INVx1_ASAP7_75t_R + PLACED ( 15714 1080 ) N ;
  - u_inv28 INVx1_ASAP7_75t_R + PLACED ( 16254 1080 ) N ;
  - u_inv29 INVx1_ASAP7_75t_R + PLACED ( 16794 1080 ) N ;
  - u_inv30 INVx1_ASAP7_75t_R + PLACED ( 17334 1080 ) N ;
  - u_inv31 INVx1_ASAP7_75t_R + PLACED ( 17874 1080 ) N ;
  - u_inv32 INVx1_ASAP7_75t_R + PLACED ( 18414 1080 ) N ;
  - u_inv33 INVx1_ASAP7_75t_R + PLACED ( 18954 1080 ) N ;
  - u_inv34 INVx1_ASAP7_75t_R + PLACED ( 19494 1080 ) N ;
  - u_inv35 INVx1_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
  - u_inv36 INVx1_ASAP7_75t_R + PLACED ( 20574 1080 ) N ;
  - u_inv37 INVx1_ASAP7_75t_R + PLACED ( 21114 1080 ) N ;
  - u_inv38 INVx1_ASAP7_75t_R + PLACED ( 21654 1080 ) N ;
  - u_inv39 INVx1_ASAP7_75t_R + PLACED ( 22194 1080 ) N ;
  - u_inv40 INVx1_ASAP7_75t_R + PLACED ( 22734 1080 ) N ;
  - u_inv41 INVx1_ASAP7_75t_R + PLACED ( 23274 1080 ) N ;
  - u_inv42 INVx1_ASAP7_75t_R + PLACED ( 23814 1080 ) N ;
  - u_inv43 INVx1_ASAP7_75t_R + PLACED ( 24354 1080 ) N ;
  - u_inv44 INVx1_ASAP7_75t_R + PLACED ( 24894 1080 ) N ;
  - u_inv45 INVx1_ASAP7_75t_R + PLACED ( 25434 1080 ) N ;
  - u_inv46 INVx1_ASAP7_75t_R + PLACED ( 25974 1080 ) N ;
  - u_inv47 INVx1_ASAP7_75t_R + PLACED ( 26514 1080 ) N ;
  - u_inv48 INVx1_ASAP7_75t_R + PLACED ( 27054 1080 ) N ;
  - u_inv49 INVx1_ASAP7_75t_R + PLACED ( 27594 1080 ) N ;
  - u_inv50 INVx1_ASAP7_75t_R + PLACED ( 28134 1080 ) N ;
  - u_inv51 INVx1_ASAP7_75t_R + PLACED ( 28674 1080 ) N ;
  - u_inv52 INVx1_ASAP7_75t_R + PLACED ( 29214 1080 ) N ;
  - u_inv53 INVx1_ASAP7_75t_R + PLACED ( 29754 1080 ) N ;
  - u_inv54 INVx1_ASAP7_75t_R + PLACED ( 30294 1080 ) N ;
  - u_inv55 INVx1_ASAP7_75t_R + PLACED ( 30834 1080 ) N ;
  - u_inv56 INVx1_ASAP7_75t_R + PLACED ( 31374 1080 ) N ;
  - u_inv57 INVx1_ASAP7_75t_R + PLACED ( 31914 1080 ) N ;
  - u_inv58 INVx1_ASAP7_75t_R + PLACED ( 32454 1080 ) N ;
  - u_inv59 INVx1_ASAP7_75t_R + PLACED ( 32994 1080 ) N ;
  - u_inv60 INVx1_ASAP7_75t_R + PLACED ( 33534 1080 ) N ;
  - u_inv61 INVx1_ASAP7_75t_R + PLACED ( 34074 1080 ) N ;
  - u_inv62 INVx1_ASAP7_75t_R + PLACED ( 34614 1080 ) N ;
  - u_inv63 INVx1_ASAP7_75t_R + PLACED ( 35154 1080 ) N ;
  - u_inv64 INVx1_ASAP7_75t_R + PLACED ( 35694 1080 ) N ;
  - u_inv65 INVx1_ASAP7_75t_R + PLACED ( 36234 1080 ) N ;
  - u_inv66 INVx1_ASAP7_75t_R + PLACED ( 36774 1080 ) N ;
  - u_inv67 INVx1_ASAP7_75t_R + PLACED ( 37314 1080 ) N ;
  - u_inv68 INVx1_ASAP7_75t_R + PLACED ( 37854 1080 ) N ;
  - u_inv69 INVx1_ASAP7_75t_R + PLACED ( 38394 1080 ) N ;
  - u_inv70 INVx1_ASAP7_75t_R + PLACED ( 38934 1080 ) N ;
  - u_inv71 INVx1_ASAP7_75t_R + PLACED ( 39474 1080 ) N ;
  - u_inv72 INVx1_ASAP7_75t_R + PLACED ( 40014 1080 ) N ;
  - u_inv73 INVx1_ASAP7_75t_R + PLACED ( 40554 1080 ) N ;
  - u_inv74 INVx1_ASAP7_75t_R + PLACED ( 41094 1080 ) N ;
  - u_inv75 INVx1_ASAP7_75t_R + PLACED ( 41634 1080 ) N ;
  - u_inv76 INVx1_ASAP7_75t_R + PLACED ( 42174 1080 ) N ;
  - u_inv77 INVx1_ASAP7_75t_R + PLACED ( 42714 1080 ) N ;
  - u_inv78 INVx1_ASAP7_75t_R + PLACED ( 43254 1080 ) N ;
  - u_inv79 INVx1_ASAP7_75t_R + PLACED ( 43794 1080 ) N ;
  - u_inv80 INVx1_ASAP7_75t_R + PLACED ( 44334 1080 ) N ;
  - u_inv81 INVx1_ASAP7_75t_R + PLACED ( 44874 1080 ) N ;
  - u_inv82 INVx1_ASAP7_75t_R + PLACED ( 45414 1080 ) N ;
  - u_inv83 INVx1_ASAP7_75t_R + PLACED ( 45954 1080 ) N ;
  - u_inv84 INVx1_ASAP7_75t_R + PLACED ( 46494 1080 ) N ;
  - u_inv85 INVx1_ASAP7_75t_R + PLACED ( 47034 1080 ) N ;
  - u_inv86 INVx1_ASAP7_75t_R + PLACED ( 47574 1080 ) N ;
  - u_inv87 INVx1_ASAP7_75t_R + PLACED ( 48114 1080 ) N ;
  - u_inv88 INVx1_ASAP7_75t_R + PLACED ( 48654 1080 ) N ;
  - u_inv89 INVx1_ASAP7_75t_R + PLACED ( 49194 1080 ) N ;
  - u_inv90 INVx1_ASAP7_75t_R + PLACED ( 49734 1080 ) N ;
  - u_inv91 INVx1_ASAP7_75t_R + PLACED ( 50274 1080 ) N ;
  - u_inv92 INVx1_ASAP7_75t_R + PLACED ( 50814 1080 ) N ;
  - u_inv93 INVx1_ASAP7_75t_R + PLACED ( 51354 1080 ) N ;
  - u_inv94 INVx1_ASAP7_75t_R + PLACED ( 51894 1080 ) N ;
  - u_inv95 INVx1_ASAP7_75t_R + PLACED ( 52434 1080 ) N ;
  - u_inv96 INVx1_ASAP7_75t_R + PLACED ( 52974 1080 ) N ;
  - u_inv97 INVx1_ASAP7_75t_R + PLACED ( 53514 1080 ) N ;
  - u_inv98 INVx1_ASAP7_75t_R + PLACED ( 54054 1080 ) N ;
  - u_inv99 INVx1_ASAP7_75t_R + PLACED ( 54594 1080 ) N ;
  - u_inv100 INVx1_ASAP7_75t_R + PLACED ( 55134 1080 ) N ;
  - u_inv101 INVx1_ASAP7_75t_R + PLACED ( 55674 1080 ) N ;
  - u_inv102 INVx1_ASAP7_75t_R + PLACED ( 56214 1080 ) N ;
  - u_inv103 INVx1_ASAP7_75t_R + PLACED ( 56754 1080 ) N ;
  - u_inv104 INVx1_ASAP7_75t_R + PLACED ( 57294 1080 ) N ;
  - u_inv105 INVx1_ASAP7_75t_R + PLACED ( 57834 1080 ) N ;
  - u_inv106 INVx1_ASAP7_75t_R + PLACED ( 58374 1080 ) N ;
  - u_inv107 INVx1_ASAP7_75t_R + PLACED ( 58914 1080 ) N ;
  - u_inv108 INVx1_ASAP7_75t_R + PLACED ( 59454 1080 ) N ;
  - u_inv109 INVx1_ASAP7_75t_R + PLACED ( 59994 1080 ) N ;
  - u_inv110 INVx1_ASAP7_75t_R + PLACED ( 60534 1080 ) N ;
  - u_inv111 INVx1_ASAP7_75t_R + PLACED ( 61074 1080 ) N ;
  - u_inv112 INVx1_ASAP7_75t_R + PLACED ( 61614 1080 ) N ;
  - u_inv113 INVx1_ASAP7_75t_R + PLACED ( 62154 1080 ) N ;
  - u_inv114 INVx1_ASAP7_75t_R + PLACED ( 62694 1080 ) N ;
  - u_inv115 INVx1_ASAP7_75t_R + PLACED ( 63234 1080 ) N ;
  - u_inv116 INVx1_ASAP7_75t_R + PLACED ( 63774 1080 ) N ;
  - u_inv117 INVx1_ASAP7_75t_R + PLACED ( 64314 1080 ) N ;
  - u_inv118 INVx1_ASAP7_75t_R + PLACED ( 64854 1080 ) N ;
  - u_inv119 INVx1_ASAP7_75t_R + PLACED ( 65394 1080 ) N ;
  - u_inv120 INVx1_ASAP7_75t_R + PLACED ( 65934 1080 ) N ;
  - u_inv121 INVx1_ASAP7_75t_R + PLACED ( 66474 1080 ) N ;
  - u_inv122 INVx1_ASAP7_75t_R + PLACED ( 67014 1080 ) N ;
  - u_inv123 INVx1_ASAP7_75t_R + PLACED ( 67554 1080 ) N ;
  - u_inv124 INVx1_ASAP7_75t_R + PLACED ( 68094 1080 ) N ;
  - u_inv125 INVx1_ASAP7_75t_R + PLACED ( 68634 1080 ) N ;
  - u_inv126 INVx1_ASAP7_75t_R + PLACED ( 69174 1080 ) N ;
  - u_inv127 INVx1_ASAP7_75t_R + PLACED ( 69714 1080 ) N ;
  - u_inv128 INVx1_ASAP7_75t_R + PLACED ( 70254 1080 ) N ;
  - u_inv129 INVx1_ASAP7_75t_R + PLACED ( 70794 1080 ) N ;
  - u_inv130 INVx1_ASAP7_75t_R + PLACED ( 71334 1080 ) N ;
  - u_inv131 INVx1_ASAP7_75t_R + PLACED ( 71874 1080 ) N ;
  - u_inv132 INVx1_ASAP7_75t_R + PLACED ( 72414 1080 ) N ;
  - u_inv133 INVx1_ASAP7_75t_R + PLACED ( 72954 1080 ) N ;
  - u_inv134 INVx1_ASAP7_75t_R + PLACED ( 73494 1080 ) N ;
  - u_inv135 INVx1_ASAP7_75t_R + PLACED ( 74034 1080 ) N ;
  - u_inv136 INVx1_ASAP7_75t_R + PLACED ( 74574 1080 ) N ;
  - u_inv137 INVx1_ASAP7_75t_R + PLACED ( 75114 1080 ) N ;
  - u_inv138 INVx1_ASAP7_75t_R + PLACED ( 75654 1080 ) N ;
  - u_inv139 INVx1_ASAP7_75t_R + PLACED ( 76194 1080 ) N ;
  - u_inv140 INVx1_ASAP7_75t_R + PLACED ( 76734 1080 ) N ;
  - u_inv141 INVx1_ASAP7_75t_R + PLACED ( 77274 1080 ) N ;
  - u_inv142 INVx1_ASAP7_75t_R + PLACED ( 77814 1080 ) N ;
  - u_inv143 INVx1_ASAP7_75t_R + PLACED ( 78354 1080 ) N ;
  - u_inv144 INVx1_ASAP7_75t_R + PLACED ( 78894 1080 ) N ;
  - u_inv145 INVx1_ASAP7_75t_R + PLACED ( 79434 1080 ) N ;
  - u_inv146 INVx1_ASAP7_75t_R + PLACED ( 79974 1080 ) N ;
  - u_inv147 INVx1_ASAP7_75t_R + PLACED ( 80514 1080 ) N ;
  - u_inv148 INVx1_ASAP7_75t_R + PLACED ( 81054 1080 ) N ;
  - u_inv149 INVx1_ASAP7_75t_R + PLACED ( 81594 1080 ) N ;
  - u_inv150 INVx2_ASAP7_75t_R + PLACED ( 82080 1080 ) N ;
  - u_inv151 INVx2_ASAP7_75t_R + PLACED ( 82620 1080 ) N ;
  - u_inv152 INVx2_ASAP7_75t_R + PLACED ( 83160 1080 ) N ;
  - u_inv153 INVx2_ASAP7_75t_R + PLACED ( 83700 1080 ) N ;
  - u_inv154 INVx2_ASAP7_75t_R + PLACED ( 84240 1080 ) N ;
  - u_inv155 INVx2_ASAP7_75t_R + PLACED ( 84780 1080 ) N ;
  - u_inv156 INVx2_ASAP7_75t_R + PLACED ( 85320 1080 ) N ;
  - u_inv157 INVx2_ASAP7_75t_R + PLACED ( 85860 1080 ) N ;
  - u_inv158 INVx2_ASAP7_75t_R + PLACED ( 86400 1080 ) N ;
  - u_inv159 INVx2_ASAP7_75t_R + PLACED ( 86940 1080 ) N ;
  - u_inv160 INVx2_ASAP7_75t_R + PLACED ( 87480 1080 ) N ;
  - u_inv161 INVx2_ASAP7_75t_R + PLACED ( 88020 1080 ) N ;
  - u_inv162 INVx2_ASAP7_75t_R + PLACED ( 88560 1080 ) N ;
  - u_inv163 INVx2_ASAP7_75t_R + PLACED ( 89100 1080 ) N ;
  - u_inv164 INVx2_ASAP7_75t_R + PLACED ( 89640 1080 ) N ;
  - u_inv165 INVx2_ASAP7_75t_R + PLACED ( 90180 1080 ) N ;
  - u_inv166 INVx2_ASAP7_75t_R + PLACED ( 90720 1080 ) N ;
  - u_inv167 INVx2_ASAP7_75t_R + PLACED ( 91260 1080 ) N ;
  - u_inv168 INVx2_ASAP7_75t_R + PLACED ( 91800 1080 ) N ;
  - u_inv169 INVx2_ASAP7_75t_R + PLACED ( 92340 1080 ) N ;
  - u_inv170 INVx2_ASAP7_75t_R + PLACED ( 92880 1080 ) N ;
  - u_inv171 INVx2_ASAP7_75t_R + PLACED ( 93420 1080 ) N ;
  - u_inv172 INVx2_ASAP7_75t_R + PLACED ( 93960 1080 ) N ;
  - u_inv173 INVx2_ASAP7_75t_R + PLACED ( 94500 1080 ) N ;
  - u_inv174 INVx2_ASAP7_75t_R + PLACED ( 95040 1080 ) N ;
  - u_inv175 INVx2_ASAP7_75t_R + PLACED ( 95580 1080 ) N ;
  - u_inv176 INVx2_ASAP7_75t_R + PLACED ( 96120 1080 ) N ;
  - u_inv177 INVx2_ASAP7_75t_R + PLACED ( 96660 1080 ) N ;
  - u_inv178 INVx2_ASAP7_75t_R + PLACED ( 97200 1080 ) N ;
  - u_inv179 INVx2_ASAP7_75t_R + PLACED ( 97740 1080 ) N ;
  - u_inv200 INVx1_ASAP7_75t_R + PLACED ( 109080 1080 ) N ;
  - u_inv201 INVx1_ASAP7_75t_R + PLACED ( 109620 1080 ) N ;
  - u_inv202 INVx1_ASAP7_75t_R + PLACED ( 110160 1080 ) N ;
  - u_inv203 INVx1_ASAP7_75t_R + PLACED ( 110700 1080 ) N ;
  - u_inv204 INVx1_ASAP7_75t_R + PLACED ( 111240 1080 ) N ;
  - u_inv205 INVx1_ASAP7_75t_R + PLACED ( 111780 1080 ) N ;
  - u_inv206 INVx1_ASAP7_75t_R + PLACED ( 112320 1080 ) N ;
  - u_inv207 INVx1_ASAP7_75t_R + PLACED ( 112860 1080 ) N ;
  - u_inv208 INVx1_ASAP7_75t_R + PLACED ( 113400 1080 ) N ;
  - u_inv209 INVx1_ASAP7_75t_R + PLACED ( 113940 1080 ) N ;
  - u_inv210 INVx1_ASAP7_75t_R + PLACED ( 114480 1080 ) N ;
  - u_inv211 INVx1_ASAP7_75t_R + PLACED ( 115020 1080 ) N ;
  - u_inv212 INVx1_ASAP7_75t_R + PLACED ( 115560 1080 ) N ;
  - u_inv213 INVx1_ASAP7_75t_R + PLACED ( 116100 1080 ) N ;
  - u_inv214 INVx1_ASAP7_75t_R + PLACED ( 116640 1080 ) N ;
  - u_inv215 INVx1_ASAP7_75t_R + PLACED ( 117180 1080 ) N ;
  - u_inv216 INVx1_ASAP7_75t_R + PLACED ( 117720 1080 ) N ;
  - u_inv217 INVx1_ASAP7_75t_R + PLACED ( 118260 1080 ) N ;
  - u_inv218 INVx1_ASAP7_75t_R + PLACED ( 118800 1080 ) N ;
  - u_inv219 INVx1_ASAP7_75t_R + PLACED ( 119340 1080 ) N ;
  - u_inv220 INVx1_ASAP7_75t_R + PLACED ( 119880 1080 ) N ;
  - u_inv221 INVx1_ASAP7_75t_R + PLACED ( 120420 1080 ) N ;
  - u_inv222 INVx1_ASAP7_75t_R + PLACED ( 120960 1080 ) N ;
  - u_inv223 INVx1_ASAP7_75t_R + PLACED ( 121500 1080 ) N ;
  - u_inv224 INVx1_ASAP7_75t_R + PLACED ( 122040 1080 ) N ;
  - u_inv225 INVx1_ASAP7_75t_R + PLACED ( 122580 1080 ) N ;
  - u_inv226 INVx1_ASAP7_75t_R + PLACED ( 123120 1080 ) N ;
  - u_inv227 INVx1_ASAP7_75t_R + PLACED ( 123660 1080 ) N ;
  - u_inv228 INVx1_ASAP7_75t_R + PLACED ( 124200 1080 ) N ;
  - u_inv229 INVx1_ASAP7_75t_R + PLACED ( 124740 1080 ) N ;
  - u_inv230 INVx1_ASAP7_75t_R + PLACED ( 125280 1080 ) N ;
  - u_inv231 INVx1_ASAP7_75t_R + PLACED ( 125820 1080 ) N ;
  - u_inv232 INVx1_ASAP7_75t_R + PLACED ( 126360 1080 ) N ;
  - u_inv233 INVx1_ASAP7_75t_R + PLACED ( 126900 1080 ) N ;
  - u_inv234 INVx1_ASAP7_75t_R + PLACED ( 127440 1080 ) N ;
  - u_inv235 INVx1_ASAP7_75t_R + PLACED ( 127980 1080 ) N ;
  - u_inv236 INVx1_ASAP7_75t_R + PLACED ( 128520 1080 ) N ;
  - u_inv237 INVx1_ASAP7_75t_R + PLACED ( 129060 1080 ) N ;
  - u_inv238 INVx1_ASAP7_75t_R + PLACED ( 129600 1080 ) N ;
  - u_inv239 INVx1_ASAP7_75t_R + PLACED ( 130140 1080 ) N ;
  - u_inv240 INVx1_ASAP7_75t_R + PLACED ( 130680 1080 ) N ;
  - u_inv241 INVx1_ASAP7_75t_R + PLACED ( 131220 1080 ) N ;
  - u_inv242 INVx1_ASAP7_75t_R + PLACED ( 131760 1080 ) N ;
  - u_inv243 INVx1_ASAP7_75t_R + PLACED ( 132300 1080 ) N ;
  - u_inv244 INVx1_ASAP7_75t_R + PLACED ( 132840 1080 ) N ;
  - u_inv245 INVx1_ASAP7_75t_R + PLACED ( 133380 1080 ) N ;
  - u_inv246 INVx1_ASAP7_75t_R + PLACED ( 133920 1080 ) N ;
  - u_inv247 INVx1_ASAP7_75t_R + PLACED ( 134460 1080 ) N ;
  - u_inv248 INVx1_ASAP7_75t_R + PLACED ( 135000 1080 ) N ;
  - u_inv249 INVx1_ASAP7_75t_R + PLACED ( 135540 1080 ) N ;
  - u_spare0 INVx1_ASAP7_75t_R + PLACED ( 150000 1080 ) N ;
  - u_spare1 INVx1_ASAP7_75t_R + PLACED ( 150540 1080 ) N ;
  - u_spare2 INVx1_ASAP7_75t_R + PLACED ( 151080 1080 ) N ;
  - u_spare3 INVx1_ASAP7_75t_R + PLACED ( 151620 1080 ) N ;
  - u_spare4 INVx1_ASAP7_75t_R + PLACED ( 152160 1080 ) N ;
  - u_spare5 INVx1_ASAP7_75t_R + PLACED ( 152700 1080 ) N ;
  - u_spare6 INVx1_ASAP7_75t_R + PLACED ( 153240 1080 ) N ;
  - u_spare7 INVx1_ASAP7_75t_R + PLACED ( 153780 1080 ) N ;
  - u_spare8 INVx1_ASAP7_75t_R + PLACED ( 154320 1080 ) N ;
  - u_spare9 INVx1_ASAP7_75t_R + PLACED ( 154860 1080 ) N ;
END COMPONENTS
END DESIGN
