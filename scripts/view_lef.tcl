set platform $::env(PLATFORM_DIR)

# the abstract must read on the kit's technology LEF alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
puts "view abstract: $::env(VIEW_LEF) reads back with [llength [$master getMTerms]] pins and\
      [llength [$master getObstructions]] obstructions"
