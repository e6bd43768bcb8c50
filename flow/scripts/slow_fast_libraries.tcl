# CELL AND SRAM VIEWS OF THE SLOW AND FAST CORNERS
# For a session that repairs or judges both corners at once, as the layout's ECO stages do
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L SL} {
        foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
