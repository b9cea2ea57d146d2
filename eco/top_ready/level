sdu_top
