# Next-state cones that the release 2.4 RTL changes against release 2.3's layout, by
# simulation of both netlists (make eco4-cones without the map): the room flag, the pending
# bank's copy and take, the acknowledge, the request synchronizer and ID read bits 0 to 2.
u_register_port.rdata_q[0]/D
u_register_port.rdata_q[1]/D
u_register_port.rdata_q[2]/D
u_settings_cdc.ack_q/D
u_settings_cdc.pending_q/D
u_settings_cdc.pending_settings[0]/D
u_settings_cdc.pending_settings[100]/D
u_settings_cdc.pending_settings[101]/D
u_settings_cdc.pending_settings[102]/D
u_settings_cdc.pending_settings[103]/D
u_settings_cdc.pending_settings[104]/D
u_settings_cdc.pending_settings[105]/D
u_settings_cdc.pending_settings[106]/D
u_settings_cdc.pending_settings[107]/D
u_settings_cdc.pending_settings[108]/D
u_settings_cdc.pending_settings[109]/D
u_settings_cdc.pending_settings[10]/D
u_settings_cdc.pending_settings[110]/D
u_settings_cdc.pending_settings[111]/D
u_settings_cdc.pending_settings[112]/D
u_settings_cdc.pending_settings[113]/D
u_settings_cdc.pending_settings[114]/D
u_settings_cdc.pending_settings[115]/D
u_settings_cdc.pending_settings[116]/D
u_settings_cdc.pending_settings[117]/D
u_settings_cdc.pending_settings[118]/D
u_settings_cdc.pending_settings[119]/D
u_settings_cdc.pending_settings[11]/D
u_settings_cdc.pending_settings[120]/D
u_settings_cdc.pending_settings[121]/D
u_settings_cdc.pending_settings[122]/D
u_settings_cdc.pending_settings[123]/D
u_settings_cdc.pending_settings[124]/D
u_settings_cdc.pending_settings[125]/D
u_settings_cdc.pending_settings[126]/D
u_settings_cdc.pending_settings[127]/D
u_settings_cdc.pending_settings[128]/D
u_settings_cdc.pending_settings[129]/D
u_settings_cdc.pending_settings[12]/D
u_settings_cdc.pending_settings[130]/D
u_settings_cdc.pending_settings[131]/D
u_settings_cdc.pending_settings[132]/D
u_settings_cdc.pending_settings[133]/D
u_settings_cdc.pending_settings[134]/D
u_settings_cdc.pending_settings[135]/D
u_settings_cdc.pending_settings[136]/D
u_settings_cdc.pending_settings[137]/D
u_settings_cdc.pending_settings[138]/D
u_settings_cdc.pending_settings[139]/D
u_settings_cdc.pending_settings[13]/D
u_settings_cdc.pending_settings[140]/D
u_settings_cdc.pending_settings[141]/D
u_settings_cdc.pending_settings[142]/D
u_settings_cdc.pending_settings[143]/D
u_settings_cdc.pending_settings[144]/D
u_settings_cdc.pending_settings[145]/D
u_settings_cdc.pending_settings[146]/D
u_settings_cdc.pending_settings[147]/D
u_settings_cdc.pending_settings[148]/D
u_settings_cdc.pending_settings[149]/D
u_settings_cdc.pending_settings[14]/D
u_settings_cdc.pending_settings[150]/D
u_settings_cdc.pending_settings[151]/D
u_settings_cdc.pending_settings[152]/D
u_settings_cdc.pending_settings[153]/D
u_settings_cdc.pending_settings[154]/D
u_settings_cdc.pending_settings[155]/D
u_settings_cdc.pending_settings[156]/D
u_settings_cdc.pending_settings[157]/D
u_settings_cdc.pending_settings[158]/D
u_settings_cdc.pending_settings[159]/D
u_settings_cdc.pending_settings[15]/D
u_settings_cdc.pending_settings[160]/D
u_settings_cdc.pending_settings[161]/D
u_settings_cdc.pending_settings[162]/D
u_settings_cdc.pending_settings[163]/D
u_settings_cdc.pending_settings[164]/D
u_settings_cdc.pending_settings[165]/D
u_settings_cdc.pending_settings[166]/D
u_settings_cdc.pending_settings[167]/D
u_settings_cdc.pending_settings[168]/D
u_settings_cdc.pending_settings[169]/D
u_settings_cdc.pending_settings[16]/D
u_settings_cdc.pending_settings[170]/D
u_settings_cdc.pending_settings[171]/D
u_settings_cdc.pending_settings[172]/D
u_settings_cdc.pending_settings[173]/D
u_settings_cdc.pending_settings[174]/D
u_settings_cdc.pending_settings[175]/D
u_settings_cdc.pending_settings[176]/D
u_settings_cdc.pending_settings[177]/D
u_settings_cdc.pending_settings[178]/D
u_settings_cdc.pending_settings[179]/D
u_settings_cdc.pending_settings[17]/D
u_settings_cdc.pending_settings[180]/D
u_settings_cdc.pending_settings[181]/D
u_settings_cdc.pending_settings[182]/D
u_settings_cdc.pending_settings[183]/D
u_settings_cdc.pending_settings[184]/D
u_settings_cdc.pending_settings[185]/D
u_settings_cdc.pending_settings[186]/D
u_settings_cdc.pending_settings[187]/D
u_settings_cdc.pending_settings[188]/D
u_settings_cdc.pending_settings[189]/D
u_settings_cdc.pending_settings[18]/D
u_settings_cdc.pending_settings[190]/D
u_settings_cdc.pending_settings[191]/D
u_settings_cdc.pending_settings[192]/D
u_settings_cdc.pending_settings[193]/D
u_settings_cdc.pending_settings[194]/D
u_settings_cdc.pending_settings[195]/D
u_settings_cdc.pending_settings[196]/D
u_settings_cdc.pending_settings[197]/D
u_settings_cdc.pending_settings[198]/D
u_settings_cdc.pending_settings[199]/D
u_settings_cdc.pending_settings[19]/D
u_settings_cdc.pending_settings[1]/D
u_settings_cdc.pending_settings[200]/D
u_settings_cdc.pending_settings[201]/D
u_settings_cdc.pending_settings[202]/D
u_settings_cdc.pending_settings[203]/D
u_settings_cdc.pending_settings[204]/D
u_settings_cdc.pending_settings[205]/D
u_settings_cdc.pending_settings[206]/D
u_settings_cdc.pending_settings[207]/D
u_settings_cdc.pending_settings[208]/D
u_settings_cdc.pending_settings[209]/D
u_settings_cdc.pending_settings[20]/D
u_settings_cdc.pending_settings[210]/D
u_settings_cdc.pending_settings[211]/D
u_settings_cdc.pending_settings[212]/D
u_settings_cdc.pending_settings[213]/D
u_settings_cdc.pending_settings[214]/D
u_settings_cdc.pending_settings[215]/D
u_settings_cdc.pending_settings[216]/D
u_settings_cdc.pending_settings[217]/D
u_settings_cdc.pending_settings[218]/D
u_settings_cdc.pending_settings[219]/D
u_settings_cdc.pending_settings[21]/D
u_settings_cdc.pending_settings[220]/D
u_settings_cdc.pending_settings[221]/D
u_settings_cdc.pending_settings[222]/D
u_settings_cdc.pending_settings[223]/D
u_settings_cdc.pending_settings[224]/D
u_settings_cdc.pending_settings[225]/D
u_settings_cdc.pending_settings[226]/D
u_settings_cdc.pending_settings[227]/D
u_settings_cdc.pending_settings[228]/D
u_settings_cdc.pending_settings[229]/D
u_settings_cdc.pending_settings[22]/D
u_settings_cdc.pending_settings[230]/D
u_settings_cdc.pending_settings[231]/D
u_settings_cdc.pending_settings[232]/D
u_settings_cdc.pending_settings[233]/D
u_settings_cdc.pending_settings[234]/D
u_settings_cdc.pending_settings[235]/D
u_settings_cdc.pending_settings[236]/D
u_settings_cdc.pending_settings[237]/D
u_settings_cdc.pending_settings[238]/D
u_settings_cdc.pending_settings[239]/D
u_settings_cdc.pending_settings[23]/D
u_settings_cdc.pending_settings[240]/D
u_settings_cdc.pending_settings[24]/D
u_settings_cdc.pending_settings[25]/D
u_settings_cdc.pending_settings[26]/D
u_settings_cdc.pending_settings[27]/D
u_settings_cdc.pending_settings[28]/D
u_settings_cdc.pending_settings[29]/D
u_settings_cdc.pending_settings[2]/D
u_settings_cdc.pending_settings[30]/D
u_settings_cdc.pending_settings[31]/D
u_settings_cdc.pending_settings[32]/D
u_settings_cdc.pending_settings[33]/D
u_settings_cdc.pending_settings[34]/D
u_settings_cdc.pending_settings[35]/D
u_settings_cdc.pending_settings[36]/D
u_settings_cdc.pending_settings[37]/D
u_settings_cdc.pending_settings[38]/D
u_settings_cdc.pending_settings[39]/D
u_settings_cdc.pending_settings[3]/D
u_settings_cdc.pending_settings[40]/D
u_settings_cdc.pending_settings[41]/D
u_settings_cdc.pending_settings[42]/D
u_settings_cdc.pending_settings[43]/D
u_settings_cdc.pending_settings[44]/D
u_settings_cdc.pending_settings[45]/D
u_settings_cdc.pending_settings[46]/D
u_settings_cdc.pending_settings[47]/D
u_settings_cdc.pending_settings[48]/D
u_settings_cdc.pending_settings[49]/D
u_settings_cdc.pending_settings[4]/D
u_settings_cdc.pending_settings[50]/D
u_settings_cdc.pending_settings[51]/D
u_settings_cdc.pending_settings[52]/D
u_settings_cdc.pending_settings[53]/D
u_settings_cdc.pending_settings[54]/D
u_settings_cdc.pending_settings[55]/D
u_settings_cdc.pending_settings[56]/D
u_settings_cdc.pending_settings[57]/D
u_settings_cdc.pending_settings[58]/D
u_settings_cdc.pending_settings[59]/D
u_settings_cdc.pending_settings[5]/D
u_settings_cdc.pending_settings[60]/D
u_settings_cdc.pending_settings[61]/D
u_settings_cdc.pending_settings[62]/D
u_settings_cdc.pending_settings[63]/D
u_settings_cdc.pending_settings[64]/D
u_settings_cdc.pending_settings[65]/D
u_settings_cdc.pending_settings[66]/D
u_settings_cdc.pending_settings[67]/D
u_settings_cdc.pending_settings[68]/D
u_settings_cdc.pending_settings[69]/D
u_settings_cdc.pending_settings[6]/D
u_settings_cdc.pending_settings[70]/D
u_settings_cdc.pending_settings[71]/D
u_settings_cdc.pending_settings[72]/D
u_settings_cdc.pending_settings[73]/D
u_settings_cdc.pending_settings[74]/D
u_settings_cdc.pending_settings[75]/D
u_settings_cdc.pending_settings[76]/D
u_settings_cdc.pending_settings[77]/D
u_settings_cdc.pending_settings[78]/D
u_settings_cdc.pending_settings[79]/D
u_settings_cdc.pending_settings[7]/D
u_settings_cdc.pending_settings[80]/D
u_settings_cdc.pending_settings[81]/D
u_settings_cdc.pending_settings[82]/D
u_settings_cdc.pending_settings[83]/D
u_settings_cdc.pending_settings[84]/D
u_settings_cdc.pending_settings[85]/D
u_settings_cdc.pending_settings[86]/D
u_settings_cdc.pending_settings[87]/D
u_settings_cdc.pending_settings[88]/D
u_settings_cdc.pending_settings[89]/D
u_settings_cdc.pending_settings[8]/D
u_settings_cdc.pending_settings[90]/D
u_settings_cdc.pending_settings[91]/D
u_settings_cdc.pending_settings[92]/D
u_settings_cdc.pending_settings[93]/D
u_settings_cdc.pending_settings[94]/D
u_settings_cdc.pending_settings[95]/D
u_settings_cdc.pending_settings[96]/D
u_settings_cdc.pending_settings[97]/D
u_settings_cdc.pending_settings[98]/D
u_settings_cdc.pending_settings[99]/D
u_settings_cdc.pending_settings[9]/D
u_settings_cdc.u_request_sync.q/D
u_settings_cdc.u_request_sync.stage1/D
u_write_buffer.u_admission.wb_room/D
