* decap_capacitance.sp: kit decap cells between the rails at 1.2 V

.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

.param supply=1.2
Vfour  four  0 dc {supply} ac 1
Veight eight 0 dc {supply} ac 1
Xfour  four  0 sg13g2_decap_4
Xeight eight 0 sg13g2_decap_8

.control
ac lin 1 100meg 100meg
let decap_4_ff = -imag(i(Vfour)) / (2 * pi * 100e6) * 1e15
let decap_8_ff = -imag(i(Veight)) / (2 * pi * 100e6) * 1e15
print decap_4_ff decap_8_ff
.endc
.end
