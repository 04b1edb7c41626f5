# ==========================================================================
# check_spacing.drc  Metal spacing on every edge of a whole GDS
# ==========================================================================
# The kit's smallest spacing of each metal layer, M1 to M9, measured between
# any two edges in any direction (euclidian), line ends and other short
# edges included, over the whole layout. The flow's KLayout deck, which the
# sign-off runs on some windows of a large die, drops a marker that touches
# an edge of 36 nm or less on M1 to M3 and measures M4 to M9 across one
# direction only, so a gap at a line end goes unseen there.
#
# Drawing (datatype 0) and pin (datatype 251) shapes count as metal.
#
#   klayout -b -r scripts/check_spacing.drc -rd in_gds=F -rd summary=S \
#     [-rd report=R.lyrdb] [-rd threads=N] [-rd cell=TOP]
#
# The summary holds one line a layer, "LAYER SPACING_NM MARKERS", then up to
# 20 places a layer as "at LAYER X Y" in um (the centre of the marker), then
# "END". The caller (scripts/check_spacing.sh) judges it: a missing line or
# END is a failed run.
#
# As an own deck of the sign-off ([decks] own) the script is given $input,
# $top_cell and $report instead, and writes its markers to that report
# alone, one category a layer.

if $input
  source($input, $top_cell)
  report("metal spacing, every edge", $report)
else
  unless $in_gds && $summary
    raise "check_spacing: in_gds and summary are required"
  end
  raise "check_spacing: #{$in_gds} does not exist" unless File.exist?($in_gds)
  if $cell
    source($in_gds, $cell)
  else
    source($in_gds)
  end
  report("metal spacing, every edge", $report) if $report
end

deep
threads(($threads || "4").to_i)
verbose(false)

# Layer, GDS number, smallest spacing of the kit's rules in nm
rules = [
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40],
]

lines = []
places = []
standalone = !$input
rules.each do |name, number, spacing|
  metal = input(number, 0) + input(number, 251)
  markers = metal.space(spacing.nm, euclidian)
  if $report || $input
    markers.output("#{name}.space",
      "#{name}: two edges closer than #{spacing} nm, in any direction")
  end
  next unless standalone
  flat = markers.flatten
  lines << "#{name} #{spacing} #{flat.count}"
  shown = 0
  dbu = source.layout.dbu
  flat.data.each do |pair|
    break if shown >= 20
    box = pair.bbox
    places << format("at %s %.3f %.3f", name, box.center.x * dbu, box.center.y * dbu)
    shown += 1
  end
end

if standalone
  File.open($summary, "w") do |file|
    lines.each { |line| file.puts line }
    places.each { |line| file.puts line }
    file.puts "END"
  end
end
