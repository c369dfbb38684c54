{"plusargs": ["+test=serialize"]}
