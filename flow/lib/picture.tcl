# Layout picture from a DEF, in a session of its own

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat \
        [glob $platform/lef/asap7sc7p5t_28_{R,L}_1x_220121a.lef] \
        [glob $platform/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(LDEC_DEF)

# supply straps hidden, so that the cells show
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LDEC_PNG)
