# Picture of a stage
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

# hide the rails on M1 and M2 and the straps on M5, which cover the cells at this scale
save_image -width 2000 -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M5 false} $::env(RESULTS)/$::env(STAGE).png
puts "picture: wrote $::env(STAGE).png"
