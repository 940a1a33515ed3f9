# Tip spacing on M1 to M3 by edge length, over the whole die
#
# Greybull-IBC design specification, section Layout checks beside sign-off:
# the kit's design rule manual (ASAP7 DRM, section 3.12, table 3.12.1) sets
# the spacing between two facing M1, M2 or M3 edges by the length of each:
#
#   rule  edge lengths                                spacing
#   S.1   both over 36 nm                             18 nm
#   S.2   one of 36 nm or less, the other over 36 nm  25 nm
#   S.3   both from 24 nm to 36 nm                    27 nm
#   S.4   both under 24 nm                            31 nm
#   S.5   one from 24 nm to 36 nm, the other under 24 31 nm
#
# Every edge pair that faces closer than its rule is a marker. The edges are
# those of the merged metal, cells and wires together, and each is measured
# where the two edges overlap in projection. Corner-to-corner spacing (S.6) is
# not measured here.
#
# Variables (klayout -b -r scripts/short_edges.drc -rd NAME=VALUE):
#   input    the GDS
#   top      its top cell
#   report   the marker database to write (.lyrdb)
#   summary  the text summary to write: one line per rule and layer with its
#            count, the total, the number of edges on each layer, then the
#            first markers with their places in um
#   threads  threads for the tiles

[$input, $top, $report, $summary, $threads].each_with_index do |value, index|
  name = ["input", "top", "report", "summary", "threads"][index]
  raise "short_edges: no -rd #{name}=VALUE" if value.nil? || value.to_s.empty?
end

source($input, $top)
report("Tip spacing on M1 to M3 by edge length", $report)

# Flat, in tiles of 20 um with 1 um of context on each side
# An edge that crosses a tile's context line is cut there; it is then still
# over 36 nm long, so its class stays, and markers are kept inside their tile.
tiles(20.um)
tile_borders(1.um)
threads($threads.to_i)

metals = {
  "M1" => input(19, 0),
  "M2" => input(20, 0),
  "M3" => input(30, 0),
}

# Edge classes, by length in nm: long over 36, mid from 24 to 36, short under 24
# with_length takes the lower bound inclusive and the upper one exclusive, in
# database units of 0.25 nm.
results = []
edge_counts = []
metals.each do |name, metal|
  edges = metal.edges
  edge_counts << [name, edges.data.count]
  long = edges.with_length(36.nm + 1.dbu, nil)
  mid = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm)
  checks = [
    ["S.1", long.space(18.nm, projection)],
    ["S.2", long.separation(mid + short, 25.nm, projection)],
    ["S.3", mid.space(27.nm, projection)],
    ["S.4", short.space(31.nm, projection)],
    ["S.5", mid.separation(short, 31.nm, projection)],
  ]
  checks.each do |rule, pairs|
    pairs.output("#{name}.#{rule}", "#{name}.#{rule}: facing edges closer than the rule for their lengths")
    results << ["#{name}.#{rule}", pairs]
  end
end

# Write the summary: counts first, then up to 20 places for each rule
File.open($summary, "w") do |file|
  total = 0
  results.each do |rule, pairs|
    count = pairs.data.count
    total += count
    file.puts "count #{rule} #{count}"
  end
  file.puts "total #{total}"
  edge_counts.each do |name, count|
    file.puts "edges #{name} #{count}"
  end
  results.each do |rule, pairs|
    shown = 0
    pairs.data.each do |pair|
      break if shown >= 20
      center = pair.bbox.center
      file.puts format("at %s %.4f %.4f distance_nm %.2f", rule, center.x * dbu, center.y * dbu, pair.distance * dbu * 1000.0)
      shown += 1
    end
  end
end
