# A ceiling below the bad layout's own clock arrival
set cts_insertion_limit {exu_lane 60}
