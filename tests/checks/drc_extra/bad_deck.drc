# A deck whose derived layers hold a line that is not an assignment
$start_time = Time.now
Activ = source.polygons("1/0")
Activ.output("X", "not a derived layer")
-> do
    Activ.width(0.1.um)
end.().output("X.a", "Min. width = 0.1")
puts("Number of DRC errors for maximum rule set: #{$drc_error_count}")
