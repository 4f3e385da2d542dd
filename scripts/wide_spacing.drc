require "json"

values = JSON.parse(File.read($rules))["drc_rules"]
source($input, $topcell)
report("wide-line spacing", $report)
deep
threads($threads.to_i)

# the kit's wide-line spacing rules: name, layer, the key of the rule's values
metal1 = polygons(8, 0)
metals = [polygons(10, 0), polygons(30, 0), polygons(50, 0), polygons(67, 0)]
topmetal2 = polygons(134, 0) - polygons(27, 0)
checks = [["M1.e", metal1, "M1_e"], ["M1.f", metal1, "M1_f"]]
metals.each_with_index do |metal, index|
  checks += [["M#{index + 2}.e", metal, "Mn_e"], ["M#{index + 2}.f", metal, "Mn_f"]]
end
checks << ["TM2.bR", topmetal2, "TM2_bR"]
puts "wide_spacing: #{metal1.count} Metal1 polygons"

only = $only.to_s.split(",")
checks.each do |name, layer, key|
  next unless only.empty? || only.include?(name)
  space = values[key].to_f
  width = values["#{key}_w"].to_f
  run = values["#{key}_cr"].to_f
  wide = layer.sized(-width / 2.0).sized(width / 2.0)
  # Each line is measured against the wide parts transparently. Shielded, as in the kit's deck,
  # a line's own wide part hides its neighbour and the rule never fires.
  found = layer.sep(wide, space, projection_limits(run + 0.001, nil), transparent)
  found.output(name, "space under #{space} um beside a line wider than #{width} um over a run of more than #{run} um")
  puts "wide_spacing: #{name} checked, #{found.count} edge pairs"
end
