sdu_slice
