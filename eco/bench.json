{"plusargs": []}
