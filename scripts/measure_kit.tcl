# Kit of the measurement sessions: every Vt at one corner, SRAM views last

proc measure_liberty {platform corner} {
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
        lappend libraries $platform/lib/NLDM/$master.lib
    }
    foreach library $libraries {
        read_liberty $library
    }
}

proc measure_lefs {platform} {
    read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
        read_lef -library $platform/lef/$master.lef
    }
}
