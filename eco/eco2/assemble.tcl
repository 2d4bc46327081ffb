# The spliced DEF becomes the database that the finishing stage reads.
set platform $::env(PLATFORM_DIR)
set out $::env(ECO2_LAYOUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $out/spliced.def
write_db $out/spliced.odb
