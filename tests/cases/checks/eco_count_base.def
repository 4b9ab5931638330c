# eco-count base: 250 inverters in a row; written by make_eco_count_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 250 ;
  - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
  - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
  - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
  - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
  - u_inv4 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
  - u_inv5 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
  - u_inv6 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
  - u_inv7 INVx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
  - u_inv8 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
  - u_inv9 INVx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
  - u_inv10 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
  - u_inv11 INVx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
  - u_inv12 INVx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
  - u_inv13 INVx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
  - u_inv14 INVx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
  - u_inv15 INVx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
  - u_inv16 INVx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
  - u_inv17 INVx1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
  - u_inv18 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
  - u_inv19 INVx1_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
  - u_inv20 INVx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
  - u_inv21 INVx1_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
  - u_inv22 INVx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
  - u_inv23 INVx1_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
  - u_inv24 INVx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
  - u_inv25 INVx1_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
  - u_inv26 INVx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
  - u_inv27 INVx1_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
  - u_inv28 INVx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
  - u_inv29 INVx1_ASAP7_75t_R + PLACED ( 16740 1080 ) N ;
  - u_inv30 INVx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
  - u_inv31 INVx1_ASAP7_75t_R + PLACED ( 17820 1080 ) N ;
  - u_inv32 INVx1_ASAP7_75t_R + PLACED ( 18360 1080 ) N ;
  - u_inv33 INVx1_ASAP7_75t_R + PLACED ( 18900 1080 ) N ;
  - u_inv34 INVx1_ASAP7_75t_R + PLACED ( 19440 1080 ) N ;
  - u_inv35 INVx1_ASAP7_75t_R + PLACED ( 19980 1080 ) N ;
  - u_inv36 INVx1_ASAP7_75t_R + PLACED ( 20520 1080 ) N ;
  - u_inv37 INVx1_ASAP7_75t_R + PLACED ( 21060 1080 ) N ;
  - u_inv38 INVx1_ASAP7_75t_R + PLACED ( 21600 1080 ) N ;
  - u_inv39 INVx1_ASAP7_75t_R + PLACED ( 22140 1080 ) N ;
  - u_inv40 INVx1_ASAP7_75t_R + PLACED ( 22680 1080 ) N ;
  - u_inv41 INVx1_ASAP7_75t_R + PLACED ( 23220 1080 ) N ;
  - u_inv42 INVx1_ASAP7_75t_R + PLACED ( 23760 1080 ) N ;
  - u_inv43 INVx1_ASAP7_75t_R + PLACED ( 24300 1080 ) N ;
  - u_inv44 INVx1_ASAP7_75t_R + PLACED ( 24840 1080 ) N ;
  - u_inv45 INVx1_ASAP7_75t_R + PLACED ( 25380 1080 ) N ;
  - u_inv46 INVx1_ASAP7_75t_R + PLACED ( 25920 1080 ) N ;
  - u_inv47 INVx1_ASAP7_75t_R + PLACED ( 26460 1080 ) N ;
  - u_inv48 INVx1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
  - u_inv49 INVx1_ASAP7_75t_R + PLACED ( 27540 1080 ) N ;
  - u_inv50 INVx1_ASAP7_75t_R + PLACED ( 28080 1080 ) N ;
  - u_inv51 INVx1_ASAP7_75t_R + PLACED ( 28620 1080 ) N ;
  - u_inv52 INVx1_ASAP7_75t_R + PLACED ( 29160 1080 ) N ;
  - u_inv53 INVx1_ASAP7_75t_R + PLACED ( 29700 1080 ) N ;
  - u_inv54 INVx1_ASAP7_75t_R + PLACED ( 30240 1080 ) N ;
  - u_inv55 INVx1_ASAP7_75t_R + PLACED ( 30780 1080 ) N ;
  - u_inv56 INVx1_ASAP7_75t_R + PLACED ( 31320 1080 ) N ;
  - u_inv57 INVx1_ASAP7_75t_R + PLACED ( 31860 1080 ) N ;
  - u_inv58 INVx1_ASAP7_75t_R + PLACED ( 32400 1080 ) N ;
  - u_inv59 INVx1_ASAP7_75t_R + PLACED ( 32940 1080 ) N ;
  - u_inv60 INVx1_ASAP7_75t_R + PLACED ( 33480 1080 ) N ;
  - u_inv61 INVx1_ASAP7_75t_R + PLACED ( 34020 1080 ) N ;
  - u_inv62 INVx1_ASAP7_75t_R + PLACED ( 34560 1080 ) N ;
  - u_inv63 INVx1_ASAP7_75t_R + PLACED ( 35100 1080 ) N ;
  - u_inv64 INVx1_ASAP7_75t_R + PLACED ( 35640 1080 ) N ;
  - u_inv65 INVx1_ASAP7_75t_R + PLACED ( 36180 1080 ) N ;
  - u_inv66 INVx1_ASAP7_75t_R + PLACED ( 36720 1080 ) N ;
  - u_inv67 INVx1_ASAP7_75t_R + PLACED ( 37260 1080 ) N ;
  - u_inv68 INVx1_ASAP7_75t_R + PLACED ( 37800 1080 ) N ;
  - u_inv69 INVx1_ASAP7_75t_R + PLACED ( 38340 1080 ) N ;
  - u_inv70 INVx1_ASAP7_75t_R + PLACED ( 38880 1080 ) N ;
  - u_inv71 INVx1_ASAP7_75t_R + PLACED ( 39420 1080 ) N ;
  - u_inv72 INVx1_ASAP7_75t_R + PLACED ( 39960 1080 ) N ;
  - u_inv73 INVx1_ASAP7_75t_R + PLACED ( 40500 1080 ) N ;
  - u_inv74 INVx1_ASAP7_75t_R + PLACED ( 41040 1080 ) N ;
  - u_inv75 INVx1_ASAP7_75t_R + PLACED ( 41580 1080 ) N ;
  - u_inv76 INVx1_ASAP7_75t_R + PLACED ( 42120 1080 ) N ;
  - u_inv77 INVx1_ASAP7_75t_R + PLACED ( 42660 1080 ) N ;
  - u_inv78 INVx1_ASAP7_75t_R + PLACED ( 43200 1080 ) N ;
  - u_inv79 INVx1_ASAP7_75t_R + PLACED ( 43740 1080 ) N ;
  - u_inv80 INVx1_ASAP7_75t_R + PLACED ( 44280 1080 ) N ;
  - u_inv81 INVx1_ASAP7_75t_R + PLACED ( 44820 1080 ) N ;
  - u_inv82 INVx1_ASAP7_75t_R + PLACED ( 45360 1080 ) N ;
  - u_inv83 INVx1_ASAP7_75t_R + PLACED ( 45900 1080 ) N ;
  - u_inv84 INVx1_ASAP7_75t_R + PLACED ( 46440 1080 ) N ;
  - u_inv85 INVx1_ASAP7_75t_R + PLACED ( 46980 1080 ) N ;
  - u_inv86 INVx1_ASAP7_75t_R + PLACED ( 47520 1080 ) N ;
  - u_inv87 INVx1_ASAP7_75t_R + PLACED ( 48060 1080 ) N ;
  - u_inv88 INVx1_ASAP7_75t_R + PLACED ( 48600 1080 ) N ;
  - u_inv89 INVx1_ASAP7_75t_R + PLACED ( 49140 1080 ) N ;
  - u_inv90 INVx1_ASAP7_75t_R + PLACED ( 49680 1080 ) N ;
  - u_inv91 INVx1_ASAP7_75t_R + PLACED ( 50220 1080 ) N ;
  - u_inv92 INVx1_ASAP7_75t_R + PLACED ( 50760 1080 ) N ;
  - u_inv93 INVx1_ASAP7_75t_R + PLACED ( 51300 1080 ) N ;
  - u_inv94 INVx1_ASAP7_75t_R + PLACED ( 51840 1080 ) N ;
  - u_inv95 INVx1_ASAP7_75t_R + PLACED ( 52380 1080 ) N ;
  - u_inv96 INVx1_ASAP7_75t_R + PLACED ( 52920 1080 ) N ;
  - u_inv97 INVx1_ASAP7_75t_R + PLACED ( 53460 1080 ) N ;
  - u_inv98 INVx1_ASAP7_75t_R + PLACED ( 54000 1080 ) N ;
  - u_inv99 INVx1_ASAP7_75t_R + PLACED ( 54540 1080 ) N ;
  - u_inv100 INVx1_ASAP7_75t_R + PLACED ( 55080 1080 ) N ;
  - u_inv101 INVx1_ASAP7_75t_R + PLACED ( 55620 1080 ) N ;
  - u_inv102 INVx1_ASAP7_75t_R + PLACED ( 56160 1080 ) N ;
  - u_inv103 INVx1_ASAP7_75t_R + PLACED ( 56700 1080 ) N ;
  - u_inv104 INVx1_ASAP7_75t_R + PLACED ( 57240 1080 ) N ;
  - u_inv105 INVx1_ASAP7_75t_R + PLACED ( 57780 1080 ) N ;
  - u_inv106 INVx1_ASAP7_75t_R + PLACED ( 58320 1080 ) N ;
  - u_inv107 INVx1_ASAP7_75t_R + PLACED ( 58860 1080 ) N ;
  - u_inv108 INVx1_ASAP7_75t_R + PLACED ( 59400 1080 ) N ;
  - u_inv109 INVx1_ASAP7_75t_R + PLACED ( 59940 1080 ) N ;
  - u_inv110 INVx1_ASAP7_75t_R + PLACED ( 60480 1080 ) N ;
  - u_inv111 INVx1_ASAP7_75t_R + PLACED ( 61020 1080 ) N ;
  - u_inv112 INVx1_ASAP7_75t_R + PLACED ( 61560 1080 ) N ;
  - u_inv113 INVx1_ASAP7_75t_R + PLACED ( 62100 1080 ) N ;
  - u_inv114 INVx1_ASAP7_75t_R + PLACED ( 62640 1080 ) N ;
  - u_inv115 INVx1_ASAP7_75t_R + PLACED ( 63180 1080 ) N ;
  - u_inv116 INVx1_ASAP7_75t_R + PLACED ( 63720 1080 ) N ;
  - u_inv117 INVx1_ASAP7_75t_R + PLACED ( 64260 1080 ) N ;
  - u_inv118 INVx1_ASAP7_75t_R + PLACED ( 64800 1080 ) N ;
  - u_inv119 INVx1_ASAP7_75t_R + PLACED ( 65340 1080 ) N ;
  - u_inv120 INVx1_ASAP7_75t_R + PLACED ( 65880 1080 ) N ;
  - u_inv121 INVx1_ASAP7_75t_R + PLACED ( 66420 1080 ) N ;
  - u_inv122 INVx1_ASAP7_75t_R + PLACED ( 66960 1080 ) N ;
  - u_inv123 INVx1_ASAP7_75t_R + PLACED ( 67500 1080 ) N ;
  - u_inv124 INVx1_ASAP7_75t_R + PLACED ( 68040 1080 ) N ;
  - u_inv125 INVx1_ASAP7_75t_R + PLACED ( 68580 1080 ) N ;
  - u_inv126 INVx1_ASAP7_75t_R + PLACED ( 69120 1080 ) N ;
  - u_inv127 INVx1_ASAP7_75t_R + PLACED ( 69660 1080 ) N ;
  - u_inv128 INVx1_ASAP7_75t_R + PLACED ( 70200 1080 ) N ;
  - u_inv129 INVx1_ASAP7_75t_R + PLACED ( 70740 1080 ) N ;
  - u_inv130 INVx1_ASAP7_75t_R + PLACED ( 71280 1080 ) N ;
  - u_inv131 INVx1_ASAP7_75t_R + PLACED ( 71820 1080 ) N ;
  - u_inv132 INVx1_ASAP7_75t_R + PLACED ( 72360 1080 ) N ;
  - u_inv133 INVx1_ASAP7_75t_R + PLACED ( 72900 1080 ) N ;
  - u_inv134 INVx1_ASAP7_75t_R + PLACED ( 73440 1080 ) N ;
  - u_inv135 INVx1_ASAP7_75t_R + PLACED ( 73980 1080 ) N ;
  - u_inv136 INVx1_ASAP7_75t_R + PLACED ( 74520 1080 ) N ;
  - u_inv137 INVx1_ASAP7_75t_R + PLACED ( 75060 1080 ) N ;
  - u_inv138 INVx1_ASAP7_75t_R + PLACED ( 75600 1080 ) N ;
  - u_inv139 INVx1_ASAP7_75t_R + PLACED ( 76140 1080 ) N ;
  - u_inv140 INVx1_ASAP7_75t_R + PLACED ( 76680 1080 ) N ;
  - u_inv141 INVx1_ASAP7_75t_R + PLACED ( 77220 1080 ) N ;
  - u_inv142 INVx1_ASAP7_75t_R + PLACED ( 77760 1080 ) N ;
  - u_inv143 INVx1_ASAP7_75t_R + PLACED ( 78300 1080 ) N ;
  - u_inv144 INVx1_ASAP7_75t_R + PLACED ( 78840 1080 ) N ;
  - u_inv145 INVx1_ASAP7_75t_R + PLACED ( 79380 1080 ) N ;
  - u_inv146 INVx1_ASAP7_75t_R + PLACED ( 79920 1080 ) N ;
  - u_inv147 INVx1_ASAP7_75t_R + PLACED ( 80460 1080 ) N ;
  - u_inv148 INVx1_ASAP7_75t_R + PLACED ( 81000 1080 ) N ;
  - u_inv149 INVx1_ASAP7_75t_R + PLACED ( 81540 1080 ) N ;
  - u_inv150 INVx1_ASAP7_75t_R + PLACED ( 82080 1080 ) N ;
  - u_inv151 INVx1_ASAP7_75t_R + PLACED ( 82620 1080 ) N ;
  - u_inv152 INVx1_ASAP7_75t_R + PLACED ( 83160 1080 ) N ;
  - u_inv153 INVx1_ASAP7_75t_R + PLACED ( 83700 1080 ) N ;
  - u_inv154 INVx1_ASAP7_75t_R + PLACED ( 84240 1080 ) N ;
  - u_inv155 INVx1_ASAP7_75t_R + PLACED ( 84780 1080 ) N ;
  - u_inv156 INVx1_ASAP7_75t_R + PLACED ( 85320 1080 ) N ;
  - u_inv157 INVx1_ASAP7_75t_R + PLACED ( 85860 1080 ) N ;
  - u_inv158 INVx1_ASAP7_75t_R + PLACED ( 86400 1080 ) N ;
  - u_inv159 INVx1_ASAP7_75t_R + PLACED ( 86940 1080 ) N ;
  - u_inv160 INVx1_ASAP7_75t_R + PLACED ( 87480 1080 ) N ;
  - u_inv161 INVx1_ASAP7_75t_R + PLACED ( 88020 1080 ) N ;
  - u_inv162 INVx1_ASAP7_75t_R + PLACED ( 88560 1080 ) N ;
  - u_inv163 INVx1_ASAP7_75t_R + PLACED ( 89100 1080 ) N ;
  - u_inv164 INVx1_ASAP7_75t_R + PLACED ( 89640 1080 ) N ;
  - u_inv165 INVx1_ASAP7_75t_R + PLACED ( 90180 1080 ) N ;
  - u_inv166 INVx1_ASAP7_75t_R + PLACED ( 90720 1080 ) N ;
  - u_inv167 INVx1_ASAP7_75t_R + PLACED ( 91260 1080 ) N ;
  - u_inv168 INVx1_ASAP7_75t_R + PLACED ( 91800 1080 ) N ;
  - u_inv169 INVx1_ASAP7_75t_R + PLACED ( 92340 1080 ) N ;
  - u_inv170 INVx1_ASAP7_75t_R + PLACED ( 92880 1080 ) N ;
  - u_inv171 INVx1_ASAP7_75t_R + PLACED ( 93420 1080 ) N ;
  - u_inv172 INVx1_ASAP7_75t_R + PLACED ( 93960 1080 ) N ;
  - u_inv173 INVx1_ASAP7_75t_R + PLACED ( 94500 1080 ) N ;
  - u_inv174 INVx1_ASAP7_75t_R + PLACED ( 95040 1080 ) N ;
  - u_inv175 INVx1_ASAP7_75t_R + PLACED ( 95580 1080 ) N ;
  - u_inv176 INVx1_ASAP7_75t_R + PLACED ( 96120 1080 ) N ;
  - u_inv177 INVx1_ASAP7_75t_R + PLACED ( 96660 1080 ) N ;
  - u_inv178 INVx1_ASAP7_75t_R + PLACED ( 97200 1080 ) N ;
  - u_inv179 INVx1_ASAP7_75t_R + PLACED ( 97740 1080 ) N ;
  - u_inv180 INVx1_ASAP7_75t_R + PLACED ( 98280 1080 ) N ;
  - u_inv181 INVx1_ASAP7_75t_R + PLACED ( 98820 1080 ) N ;
  - u_inv182 INVx1_ASAP7_75t_R + PLACED ( 99360 1080 ) N ;
  - u_inv183 INVx1_ASAP7_75t_R + PLACED ( 99900 1080 ) N ;
  - u_inv184 INVx1_ASAP7_75t_R + PLACED ( 100440 1080 ) N ;
  - u_inv185 INVx1_ASAP7_75t_R + PLACED ( 100980 1080 ) N ;
  - u_inv186 INVx1_ASAP7_75t_R + PLACED ( 101520 1080 ) N ;
  - u_inv187 INVx1_ASAP7_75t_R + PLACED ( 102060 1080 ) N ;
  - u_inv188 INVx1_ASAP7_75t_R + PLACED ( 102600 1080 ) N ;
  - u_inv189 INVx1_ASAP7_75t_R + PLACED ( 103140 1080 ) N ;
  - u_inv190 INVx1_ASAP7_75t_R + PLACED ( 103680 1080 ) N ;
  - u_inv191 INVx1_ASAP7_75t_R + PLACED ( 104220 1080 ) N ;
  - u_inv192 INVx1_ASAP7_75t_R + PLACED ( 104760 1080 ) N ;
  - u_inv193 INVx1_ASAP7_75t_R + PLACED ( 105300 1080 ) N ;
  - u_inv194 INVx1_ASAP7_75t_R + PLACED ( 105840 1080 ) N ;
  - u_inv195 INVx1_ASAP7_75t_R + PLACED ( 106380 1080 ) N ;
  - u_inv196 INVx1_ASAP7_75t_R + PLACED ( 106920 1080 ) N ;
  - u_inv197 INVx1_ASAP7_75t_R + PLACED ( 107460 1080 ) N ;
  - u_inv198 INVx1_ASAP7_75t_R + PLACED ( 108000 1080 ) N ;
  - u_inv199 INVx1_ASAP7_75t_R + PLACED ( 108540 1080 ) N ;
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
END COMPONENTS
END DESIGN
