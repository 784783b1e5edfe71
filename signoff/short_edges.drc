# Spacing at short edges: the rules of the ASAP7 design rule manual (sections "M1-M3 Design
# Rules" and "M8-M9 Design Rules") whose spacing depends on the lengths of the two facing
# edges. The kit's KLayout deck drops each marker that touches an edge of the other length
# class: on pairs 1 nm too close it marked none of the M2 pairs (an 18 nm tip against a long
# side, two 18 nm tips, a 30 nm stub beside a long wire), and the M8 tip-to-side pair only
# under M8.S.3, which sign-off does not judge. Here each rule is a check between the facing
# edges themselves, on the whole die.
#
# Run by sign-off as an own deck (items own/short_edges/RULE), and by make short-edges-fails
# on test layouts; by hand: klayout -b -r signoff/short_edges.drc -rd input=GDS
# -rd top_cell=TOP -rd report=LYRDB [-rd threads=N]. Gaps are measured by projection: corner-to-corner spacing (M1.S.6 to
# M3.S.6) is not a short-edge rule and is left to the kit's deck.

source($input, $top_cell)
report("Inula-CLB spacing at short edges", $report)
deep
threads(($threads || 1).to_i)

# Edges of length in [low, high), as the manual's bounds: "<= 36 nm" is [0, 36 nm + 1 dbu)
def edges_between(edges, low, high)
  high ? edges.with_length(low, high) : edges.with_length(low, nil)
end

# M1 to M3: side-to-side (both edges over 36 nm, M1.S.1) is the kit deck's
[[1, 19], [2, 20], [3, 30]].each do |n, gds_layer|
  edges = input(gds_layer, 0).edges
  short = edges_between(edges, 0, 36.nm + 1.dbu)      # <= 36 nm
  long = edges_between(edges, 36.nm + 1.dbu, nil)      # > 36 nm
  mid = edges_between(edges, 24.nm, 36.nm + 1.dbu)     # >= 24 nm and <= 36 nm
  tiny = edges_between(edges, 0, 24.nm)                # < 24 nm
  short.separation(long, 25.nm, projection).output("M#{n}.S.2", "M#{n}.S.2 : tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25 nm")
  mid.space(27.nm, projection).output("M#{n}.S.3", "M#{n}.S.3 : tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27 nm")
  tiny.space(31.nm, projection).output("M#{n}.S.4", "M#{n}.S.4 : tip-to-tip spacing, both edges < 24 nm : 31 nm")
  tiny.separation(mid, 31.nm, projection).output("M#{n}.S.5", "M#{n}.S.5 : tip-to-tip spacing, one edge >= 24 nm and <= 36 nm, the other < 24 nm : 31 nm")
end

# M8 and M9: side-to-side (both edges 80 nm or more, M8.S.1) is the kit deck's
[[8, 80], [9, 90]].each do |n, gds_layer|
  edges = input(gds_layer, 0).edges
  short = edges_between(edges, 0, 80.nm)               # < 80 nm
  long = edges_between(edges, 80.nm, nil)              # >= 80 nm
  band = edges_between(edges, 60.nm, 80.nm)            # >= 60 nm and < 80 nm
  short.separation(long, 43.nm, projection).output("M#{n}.S.2", "M#{n}.S.2 : tip-to-side spacing, one edge < 80 nm and the other >= 80 nm : 43 nm")
  short.space(46.nm, projection).output("M#{n}.S.3", "M#{n}.S.3 : tip-to-tip spacing, both edges < 80 nm : 46 nm")
  band.separation(edges, 60.nm, projection).output("M#{n}.S.4", "M#{n}.S.4 : spacing, one edge >= 60 nm and < 80 nm : 60 nm")
end
